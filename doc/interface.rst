Photinia-RSP interface
======================

This page specifies what is seen at the chip's ports: the pins and their timing, the host link's bytes
and packets, the registers, the resets, and the outcome wherever two requests meet on one resource. It is
written to verify from. The function behind it is in :doc:`spec`.

Ports
-----

===================== ===== ===== ========== =========================================================
Port                  Dir   Side  Clock      Function
===================== ===== ===== ========== =========================================================
``adc_clk``           in    W     (clock)    ADC sample clock, 100 MHz, forwarded with the data
``adc_data[13:0]``    in    W     adc_clk    ADC sample, two's complement
``adc_sync``          in    W     adc_clk    high with the sample at range zero of a pulse
``host_rx_data[7:0]`` in    N     host_clk   host to chip byte
``host_rx_valid``     in    N     host_clk   host to chip byte valid
``host_rx_ready``     out   N     host_clk   chip accepts a byte
``host_tx_data[7:0]`` out   E     host_clk   chip to host byte
``host_tx_valid``     out   E     host_clk   chip to host byte valid
``host_tx_ready``     in    E     host_clk   host accepts a byte
``core_clk``          in    S     (clock)    core clock, 120 MHz
``host_clk``          in    S     (clock)    host link clock, 50 MHz, shared with the host
``rst_n``             in    S     async      chip reset, active low
``test_mode``         in    S     static     1 selects scan test
``scan_en``           in    S     test clock 1 shifts the scan chains (0 in functional use)
``bist_start``        in    S     async      a rising edge starts memory BIST
``scan_in[2:0]``      in    S     test clock scan chain inputs
``scan_out[2:0]``     out   S     test clock scan chain outputs
===================== ===== ===== ========== =========================================================

Every input is sampled on the rising edge of its clock. The ADC data is valid from 1.0 ns to 4.5 ns after
the rising edge of ``adc_clk`` at its pin, and ``adc_sync`` alike. Host inputs are valid 10 ns after the
rising edge of ``host_clk`` at its pin and held 2 ns after the next. Host outputs change at most 12 ns
after the rising edge of ``host_clk`` into 10 pF. In scan shift all three clocks run at 25 MHz, inputs
are valid 10 ns after the clock and held 2 ns, and outputs change at most 12 ns after it into 10 pF. ``rst_n``,
``test_mode`` and ``bist_start`` are asynchronous or static. ``bist_start`` must stay high or low for at
least three ``core_clk`` cycles.

Host link
---------

Bytes
  Each direction is a byte with valid and ready. A byte moves on a rising edge of ``host_clk`` at which
  valid and ready are both high. The sender holds data and valid until that edge. The chip drives
  ``host_rx_ready`` low while it is in reset and while its command FIFO is full, and holds
  ``host_tx_data`` stable while ``host_tx_valid`` is high and ``host_tx_ready`` is low.

Framing
  A packet is ``START TYPE LEN PAYLOAD CHECK``, with START = 0x7E. Inside a packet any byte equal to 0x7E
  or 0x7D is sent as 0x7D followed by the byte XOR 0x20. LEN counts the payload bytes. CHECK is the
  CRC-8 with polynomial 0x07, initial value 0, most significant bit first, no reflection and no final
  XOR, over TYPE, LEN and PAYLOAD before escaping. (Its check value over the ASCII string "123456789" is
  0xF4.) Multi-byte fields are big-endian.

Packets from the host:

======= ====== ===== ================================ ==================================================
Name    TYPE   LEN   Payload                          Action
======= ====== ===== ================================ ==================================================
WRITE   0x01   5     ADDR, DATA[31:24] ... DATA[7:0]  writes a register
READ    0x02   1     ADDR                             sends a READ_DATA packet with the register's value
======= ====== ===== ================================ ==================================================

Packets from the chip:

========= ====== ===== =================================================================================
Name      TYPE   LEN   Payload
========= ====== ===== =================================================================================
READ_DATA 0x81   5     ADDR, DATA[31:24] ... DATA[7:0]
MOMENT    0x82   10    DWELL, GATE, POWER[15:8], POWER[7:0], CLUTTER_RATIO (2), WIDTH (2), VELOCITY (2)
========= ====== ===== =================================================================================

For example, a READ of address 0x00 is the bytes ``7E 02 01 00 C3``, and its answer is
``7E 81 05 00 52 53 50 01 9A``.

Errors
  The chip drops a host packet, counts it in RX_ERRORS and sends nothing for it when:

  * a START arrives before the packet is complete (the packet is truncated; the new START begins a new
    packet). A START followed directly by another START counts too, so a host must not send idle STARTs,
  * TYPE is not 0x01 or 0x02,
  * LEN is not the length of its TYPE,
  * CHECK does not match,
  * 0x7D is followed by a byte other than 0x5E, 0x5D or 0x7E (a 0x7E always starts a new packet, even
    right after 0x7D, and the cut packet counts as one error),
  * a READ or WRITE names an address that is not in the register map, or a WRITE names a read-only
    register.

  After an error, and after reset, the chip ignores bytes until the next START. Bytes between packets are
  ignored and not counted. Packets are executed in the order they arrive. Dropped packets are counted in
  packet order, so a WRITE of RX_ERRORS clears the errors of the packets before it and none after it.

  A host that sees a START inside a packet from the chip must drop the partial packet. This happens only
  when ``rst_n`` cuts a packet short. No other reset cuts a chip packet, because the chip to host FIFO
  takes only whole packets.

Latency
  A command is executed at a ``core_clk`` edge within one ``host_clk`` cycle plus four ``core_clk``
  cycles after the ``host_clk`` edge that takes its last byte (CHECK, or the byte at which the packet is
  dropped), unless a READ before it is still waiting: while a READ_DATA waits to be written into the
  chip to host FIFO (behind a MOMENT packet being written, or for room), no command is executed, and the
  next one is executed at the ``core_clk`` edge after the READ_DATA starts to be written.

Registers
---------

Addresses are 8 bits and data 32 bits. Unused bits read 0 and are ignored on write.

======= ================== ======= ============= ===========================================================
Address Name               Access  Reset         Contents
======= ================== ======= ============= ===========================================================
0x00    ID                 RO      by build      product, build and metal revision, see below
0x01    CTRL               RW      0             bit 0 RX_RESET, bit 1 PROC_RESET (each held while 1); bit 2
                                                 BIST_START (writing 1 starts BIST, reads 0)
0x02    STATUS             RO/W1C  0             see below
0x03    GATES              RW      256           range gates per pulse, bits 8:0; 0 acts as 1, above 256 as 256
0x04    T1_COUNT           RW      60000         short interval in ADC samples, bits 16:0
0x05    T2_COUNT           RW      90000         long interval in ADC samples, bits 16:0
0x06    TOLERANCE          RW      32            interval tolerance in ADC samples, bits 9:0
0x07    NCO_FREQ           RW      0x40000000    NCO phase step per ADC sample
0x08    PASSES             RW      4             filter passes, bits 2:0; 0 acts as 1, above 4 as 4
0x09    NOTCH_WIDTH        RW      1             bit 0: 1 notches three bins at each replica, 0 one
0x0A    DWELLS             RO      0             bits 15:0 dwells accepted, bits 31:16 dwells dropped (by the
                                                 framer, an rx reset or an overrun), each wrapping
0x0B    RX_ERRORS          RW0     0             dropped host packets, bits 15:0, saturating
0x0C    CYCLES             RO      0             core_clk cycles since reset, wrapping
0x0D    CONFIG             RO      LANES         bits 1:0 the number of clutter-filter lanes
0x0E    NCO_MODE           RW      0             bit 0 RESTART: 0 the NCO phase runs on across syncs, 1 it
                                                 restarts at every sync (transmitters that restart their IF)
0x10    LANE0_BUSY         RO      0             core_clk cycles in which lane 0 was busy, wrapping
0x11    LANE1_BUSY         RO      0             the same for lane 1 (0 without it)
0x12    LANE2_BUSY         RO      0             the same for lane 2 (0 without it)
0x14    LANE0_GATE_MAX     RW0     0             largest gate time of lane 0, bits 15:0, saturating
0x15    LANE1_GATE_MAX     RW0     0             the same for lane 1 (0 without it)
0x16    LANE2_GATE_MAX     RW0     0             the same for lane 2 (0 without it)
======= ================== ======= ============= ===========================================================

RW0 registers are cleared by any write. The rows of an absent lane stay valid addresses and read 0. The reset values are those after ``rst_n``. No other reset
changes a register, except that PROC_RESET and BIST clear nothing here and the counters keep counting.

ID:

===== ========= ==================================================================================
Bits  Field     Value
===== ========= ==================================================================================
31:8  PRODUCT   0x525350, "RSP" in ASCII
7:4   BUILD     0 release 1.0 (``photinia``), 1 ``photinia-compact``
3:0   REVISION  metal revision, 1 at first masks
===== ========= ==================================================================================

At first masks ID reads 0x52535001 in release 1.0 and 0x52535011 in photinia-compact. In
photinia-compact the revision bits are driven by tie cells, so a metal-only change can raise them.

STATUS:

===== ============== ===========================================================================
Bit   Name           Meaning
===== ============== ===========================================================================
0     DWELL_DROPPED  a started dwell was dropped (bad interval or rx reset); write 1 to clear
1     DWELL_OVERRUN  a completed dwell was dropped because the reader was busy; write 1 to clear
2     RX_ACTIVE      the ADC capture and receiver are out of reset in both clock domains
3     PROC_ACTIVE    the processing side is out of reset
4     BIST_BUSY      BIST is running
5     BIST_DONE      BIST has finished since it was last started
6     BIST_PASS      the last BIST found no error (valid with BIST_DONE)
11:8  BIST_FAIL_ID   first failing macro port: 0 to 7 buffer SRAMs, 8 + 2L lane L port A,
                     9 + 2L lane L port B, 15 none (valid with BIST_DONE)
===== ============== ===========================================================================

A lane is busy from the first SRAM read of a gate's window step until the gate's last result is taken.
The gate time is measured over the same span.

Resets
------

``rst_n``
  Asserting it resets every register of all three clock domains at once, asynchronously, and the host
  link stops at once (a chip packet may be cut short). Each domain leaves reset within three cycles of
  its own clock after ``rst_n`` rises. ``host_rx_ready`` is low during reset and rises once both sides
  of the host to core FIFO run (within eight ``host_clk`` cycles after ``rst_n`` rises); the first byte
  offered while it is high is accepted. RX_ACTIVE becomes 1 within eight ``adc_clk`` cycles plus eight
  ``core_clk`` cycles after ``rst_n`` rises. ADC samples are used once STATUS.RX_ACTIVE is 1, and the
  first ``adc_sync`` taken then starts a provisional pulse 0. Registers read their reset values.

RX_RESET (CTRL bit 0)
  While it is 1, the ADC capture, the ADC FIFO, the receiver, the framer and the buffer's write side are
  held in reset, STATUS.RX_ACTIVE reads 0, and samples are discarded. The receiver's clear rises at the
  edge after the write and takes effect at the next one, so a sample, sync or buffer write of those two
  cycles is still handled. A started dwell is dropped (STATUS.DWELL_DROPPED) and counted once. A dwell
  whose pulse 15 has just ended follows Where requests meet. The processing side, moment packets and the
  host link carry on, and the bank being read is finished. After it is written to 0, RX_ACTIVE becomes 1
  within eight ``adc_clk`` cycles plus eight ``core_clk`` cycles; from then on the first ``adc_sync``
  starts a provisional pulse 0.

PROC_RESET (CTRL bit 1)
  While it is 1, the buffer's read side, the scheduler, the lanes and the estimators are held in reset,
  STATUS.PROC_ACTIVE reads 0, and a dwell that completes is dropped as an overrun (the reader is not
  available), from the cycle in which the processing clear rises. Gates not yet turned into moments are
  lost. A moment packet already handed to the link, or taken by it in the cycle the clear takes effect,
  is sent whole. The receiver, the host link and the registers carry on. After it is written to 0 the
  reader is idle and the next completed dwell is accepted, numbered 0, and processed from its first gate.
  STATUS.PROC_ACTIVE falls at the ``core_clk`` edge after a write of 1 is executed and rises at the edge
  after a write of 0, unless BIST runs.

BIST
  While BIST runs it holds both RX_RESET and PROC_RESET in effect, with the outcomes above, whatever CTRL
  holds. When it ends both are released (unless CTRL still holds them) and the next dwell starts fresh.
  The host link and the registers work throughout, so STATUS can be polled.

Where requests meet
-------------------

A host command takes effect as given under Host link, Latency. The framer takes an ``adc_sync`` at a
``core_clk`` edge within one ``adc_clk`` cycle plus five ``core_clk`` cycles after the ``adc_clk`` edge
that samples it at the pin. When that sync completes a dwell whose last gate is already written, the
buffer swaps its banks (or drops the dwell as an overrun) two ``core_clk`` edges later, and DWELLS counts
the dwell at the next edge.

* A host packet against an rx clear, a processing clear or BIST: the host link, its two FIFOs and the
  registers lie outside both clears, so the packet is taken and executed as at any other time, in order.
  A READ is answered whole, and CTRL reads back the last value written to it, also while BIST runs.
* A register write against a dwell in flight: GATES, T1_COUNT, T2_COUNT, TOLERANCE, NCO_FREQ and
  NCO_MODE are taken by the receiver at the next provisional pulse 0, PASSES and NOTCH_WIDTH by the buffer at the next bank
  swap for every gate of that dwell. A dwell in flight is never changed.
* A READ against moment packets: packets leave in the order they are written into the chip to host FIFO.
  That FIFO holds 32 bytes before escaping (13 for a MOMENT, 8 for a READ_DATA) and takes a packet only
  when the whole packet fits with one byte to spare, so at most two MOMENT packets wait in it besides the
  one on the link.
  Between packets, a waiting READ_DATA goes before a waiting MOMENT, so a READ_DATA waits for at most the
  one MOMENT packet being written. MOMENT packets stay in gate order.
* A WRITE followed by a READ of the same register: the READ returns the register's value after the
  write (for RW registers the written value). Packets are executed in order.
* A WRITE of STATUS with a bit to clear in the same cycle as a new event that sets it: the bit stays set.
* A WRITE to a LANEn_GATE_MAX register in the same cycle as an update: the register reads 0
  afterwards, and the update is lost. (For RX_ERRORS see Errors.)
* BIST against traffic: BIST starts at once. The rx and proc clears rise at the next edge and take effect at the one after. Memories
  are rewritten, so the dwell in flight is dropped and the one being processed is abandoned. A start
  (pin or CTRL) while BIST runs is ignored.
* A bank swap against a slow reader: the completed dwell is dropped whole as an overrun, and the reader
  finishes its own dwell undisturbed.
* RX_RESET or BIST taking effect after the sync that ends PULSE 15 reaches the pins and before that
  dwell's bank swap (the latency above, or later if that pulse's last gate is still to be written): the
  order is free, so that dwell may be accepted or dropped, and it is counted once either way.
* A dwell completing while the processing clear is high, including its first cycle, is dropped as an
  overrun, and the banks do not swap.
* A dwell completing in the cycle in which PROC_RESET is released: the order is free, so the dwell may be
  accepted or dropped as an overrun.
* A register write executed in the cycle in which the receiver takes its copy at PROVISIONAL, or the
  buffer at a bank swap: the order is free, so the copy holds either the old or the new value.
* Host back-pressure: while ``host_tx_ready`` is low the chip holds its byte. Moment packets wait in
  order in the chip to host FIFO (depth above), the lanes wait behind them, and when the buffer's reader
  cannot finish a dwell in time the next dwell is dropped as an overrun. No moment of an accepted dwell
  is lost.
* The link stalled when a dwell completes: the dwell is accepted if the reader has already loaded every
  gate of the dwell before into a lane, even though MOMENT packets of that dwell still wait, and it is
  then processed behind them. If the reader is still loading, the dwell is dropped as an overrun. The
  stall never cuts, reorders or drops a packet already written into the chip to host FIFO.

Derivative photinia-compact
---------------------------

photinia-compact has the ports, packets, registers and resets of this page. Its ID holds build 1, and
apart from that only the numbering of the failing memory in STATUS.BIST_FAIL_ID changes, because the
buffer is two SRAMs, one a bank:

============= ==============================
BIST_FAIL_ID  First failing memory port
============= ==============================
0             buffer SRAM of bank 0
1             buffer SRAM of bank 1
8 + 2L        lane L port A
9 + 2L        lane L port B
15            none
============= ==============================

Values 2 to 7 are not used. A BIST run takes 46,117 ``core_clk`` cycles with one lane (:doc:`spec`).
