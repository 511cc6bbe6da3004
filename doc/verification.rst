Verification
============

The chip is verified by one self-checking testbench, ``tb/photinia_tb.sv`` (top module ``photinia_tb``),
which instantiates ``photinia`` as ``dut`` and works only through its ports. Expected moments come
from the reference model in ``model/`` by way of case files in ``tests/cases/``. Each run is selected
with ``+test=NAME``, runs in Verilator with ``--binary --timing``, and ends with ``BENCH PASS`` only if
every check passed, otherwise with ``BENCH FAIL``.

The testbench
-------------

Clocks
  ``core_clk`` takes its period from ``+period_ns`` (8.333 ns by default), ``adc_clk`` runs at 10 ns and
  ``host_clk`` at 20 ns. The three start at unrelated offsets, so their edges never line up in a fixed
  pattern. ``scan_en`` and ``scan_in`` stay 0, ``test_mode`` is raised only in the last step of the
  ``registers`` run, and ``bist_start`` is used only by the ``bist`` and ``bist_offsets`` runs.

ADC stimulus
  One sample is driven 2.5 ns after every rising edge of ``adc_clk``, inside the 1.0 to 4.5 ns window of
  :doc:`interface`. The samples follow the stimulus definition below exactly, so the model sees the
  same numbers. Before a scenario starts, and after its last sync once the run no longer needs it, the
  ADC sends zeros without a sync. The model starts every scenario with the framer in HUNT, so that the
  NCO phase is 0 at the first sync. When a sync has been sent since the last ``rst_n``, the testbench
  therefore writes RX_RESET to 1 and back to 0 before the next scenario starts.

Host driver
  Packets are framed, escaped and given their CRC-8 as :doc:`interface` specifies. One process sends
  them byte by byte from a queue, with data and valid changing 5 ns after ``host_clk`` and an optional
  random gap between bytes. A byte counts as taken on an edge where valid is high and
  ``host_rx_ready`` (sampled on the falling edge before) is high. The testbench checks its own CRC
  against the check value 0xF4 and its READ of ID against the example ``7E 02 01 00 C3``.

Receiver
  ``host_tx_ready`` is always high, random, or held low for long stretches, as a run asks. The receiver
  takes a byte on each edge with valid and ready high, checks that data and valid hold while ready is
  low, and parses every packet: START only at a packet boundary, no byte outside a packet, escapes only
  of 0x7E and 0x7D, a known TYPE with its LEN, and the CHECK byte. A packet cut short is accepted only
  when ``rst_n`` fell inside it. READ_DATA packets answer the READs in the order sent, and each must
  carry the address asked for. While ``rst_n`` is low, ``host_rx_ready`` and ``host_tx_valid`` must be
  low.

Moment comparison
  In most runs every MOMENT packet is compared, in order, with the next line of the expected file. An
  ``E`` line (see below) takes any number of packets of one dwell, starting at gate 0 and in gate order,
  and exact comparison resumes at the first packet equal to the next exact line. The overrun run instead
  matches each accepted dwell with a later dwell of the model, by its gate 0, and then compares its
  remaining gates with that dwell. Where only the counts matter, the ``reset_timing`` run counts the dwells
  that arrive whole and numbered in turn, and where a proc reset decides a dwell's fate, it compares each
  dwell that arrives with the model's line for that completion, numbered 0. A MOMENT where none is
  expected fails the run.

Dwell counts
  The testbench applies the framing table of :doc:`spec` to the scenario's pulse lines itself, so it
  knows after every sync how many dwells have been accepted and dropped. In the middle of an interval it
  reads DWELLS and STATUS and compares them with that prediction (it skips the comparison when the
  answer comes back after the next sync, which happens only under long host stalls).

Lane count
  Every run reads CONFIG right after its first reset and takes the number of lanes from bits 1:0, which
  must be 1 to 3 with bits 31:2 at 0. Checks of LANEn_BUSY and LANEn_GATE_MAX apply to every lane
  present. The registers of an absent lane must read 0 at reset, after traffic and after a write, and
  because LANEn_GATE_MAX of an absent lane is still in the register map, writing it counts no error. The
  BIST bounds and the peak window below follow from the lane count, so the same bench serves a chip of
  one, two or three lanes.

Watchdog
  Every run has a time limit in simulated time. When it expires the run fails.

Case files
----------

The testbench and the model share a scenario format, a stimulus definition and two generated files.
The scenario ``tests/cases/NAME.scn`` is written by hand. ``python3 model/gen_cases.py --lanes 1
tests/cases/NAME.scn`` writes ``NAME.params.hex`` and ``NAME.expected.hex`` beside it, and the
generated files are kept in the repository. The generator uses ``--lanes`` to judge which dwells could
overrun or be cut by a reset, so it must match CONFIG.

Scenario
  One directive a line, ``#`` comments, decimal or 0x numbers:

  ============================================ ==========================================================
  Directive                                    Meaning
  ============================================ ==========================================================
  ``gates G``                                  GATES for the whole run (1 to 256)
  ``t1 N``, ``t2 N``, ``tolerance N``          T1_COUNT, T2_COUNT, TOLERANCE
  ``nco N``                                    NCO_FREQ, also the carrier of the stimulus
  ``nco_restart N``                            NCO_MODE.RESTART, 0 or 1
  ``tx_restart N``                             1 if the stimulus's transmitter restarts its IF at every
                                               sync (0 by default)
  ``passes N``, ``notch N``                    PASSES, NOTCH_WIDTH
  ``seed N``                                   noise seed, nonzero
  ``noise N``                                  noise amplitude, 0 to 1024
  ``target GLO GHI AMP DELTA PHASE``           up to four targets in gates GLO to GHI-1, amplitude 0 to
                                               8191, Doppler phase step per 300 us slot and start phase
                                               (32-bit, 2^32 is 2 pi)
  ``pulse INTERVAL SLOTS FLAGS``               one line per sync, in order: INTERVAL samples follow the
                                               sync, SLOTS is the Doppler time the interval advances (2
                                               for T1, 3 for T2), FLAGS bit 0 pulses rx_reset, bit 1
                                               proc_reset and bit 2 starts BIST inside the interval, and
                                               bit 3 writes NCO_FREQ right after the sync
  ============================================ ==========================================================

  The last pulse line is followed by one more sync and then by samples until processing has finished.
  The NCO_FREQ writes of bit 3 alternate, starting with the scenario's NCO XOR 0x0ABCDEF1 and then the
  scenario's NCO again, so each flagged interval hands the receiver a new value at the next provisional
  pulse 0. The stimulus's IF stays at the scenario's NCO.

Stimulus
  Pulse k starts with its sync. Its Doppler time S_k is the sum of SLOTS over lines 0 to k-1, and its
  sample time T_k the sum of INTERVAL over the same lines. The transmitter's IF runs on from the first
  sync, so for the sample n after the sync, in 32-bit wrapping arithmetic, the carrier phase is ``c = (T_k
  + n) * NCO``. With ``tx_restart 1`` it restarts at every sync instead, and ``c = n * NCO``. A target with ``100 GLO <= n < 100 GHI`` adds ``(AMP * cos10(p)) >>> 15`` with ``p = (c +
  PHASE + DELTA * S_k) >> 22``, where ``cos10`` is the NCO's cosine of :doc:`spec`. The noise is a
  xorshift32 state set at each sync to ``seed XOR (k * 0x9E3779B9)`` (1 if that is 0), stepped before
  every sample (``s ^= s << 13``, ``s ^= s >> 17``, ``s ^= s << 5``), giving ``(signed8(s >> 24) * NOISE)
  >>> 7``. The sample is the sum clamped to -8192 to 8191, with ``adc_sync`` high at n = 0 only.

Parameter file
  One 32-bit hex word a line: the magic 0x50525350, gates, t1, t2, tolerance, nco, passes, notch, seed,
  noise, the mode word (bit 0 nco_restart, bit 1 tx_restart), the target count, five words per target
  (low, high, amplitude, delta, phase), the pulse count, three words per pulse (interval, slots, flags),
  and the number of expected lines.

Expected file
  One line per MOMENT packet, in order, of 20 hex digits: the ten payload bytes (DWELL, GATE, POWER,
  CLUTTER_RATIO, WIDTH, VELOCITY, big-endian). A line of twenty ``F`` ends the file. Where a flag makes a
  dwell's packets depend on timing (the dwell being processed when proc_reset or BIST hits), the model
  writes a line of twenty ``E`` in place of its packets, meaning any number of packets of that one dwell,
  possibly none. Dwell numbers restart at 0 after proc_reset and BIST. When dwells could complete faster
  than the reader loads them, every dwell becomes an ``E`` line and the header says so.

Four freedoms of the testbench lie outside the files. In an interval flagged with rx_reset or BIST, the
receiver is held in reset and returns to HUNT, and its NCO starts again from 0 at the next sync, so what
it is sent there and how long the interval lasts change nothing. Where a run needs the first sync right
after the receiver runs again, the testbench ends such an interval early, on the first ``adc_clk`` after
STATUS.RX_ACTIVE reads 1. T_k still counts the interval at its length in the scenario. Some runs write a
register value that acts as the scenario's (GATES 0x1FF for 256, GATES 0 for 1, PASSES 0 for 1,
PASSES 7 for 4), to cover those rules of the register map. Finally, the samples of a pulse after gate
G-1 are never used, so a run may play every interval as exactly 100 G samples, with T1_COUNT and
T2_COUNT written to match, and still compare with the model, as long as the NCO turns by whole cycles
over the samples left out. With NCO 0x40000000 that holds for any multiple of four samples, and the run
checks it line by line. The ``registers`` run does this to make a dwell complete while the one before it
is still in the lane, which the model's conservative timing estimate would otherwise mark as timing
dependent. Last, the ``reset_timing`` run places its resets itself, against syncs and completions rather
than by flags, writes PROC_RESET in every rx-reset interval of ``rx_short.scn`` so that each dwell after
it is numbered 0, and does not compare a dwell whose sync followed a STATUS READ that did not yet show
RX_ACTIVE.

Runs
----

Every run starts with ``rst_n`` low for 100 to 200 ns, checks that ``host_rx_ready`` rises within eight
``host_clk`` cycles, reads CONFIG, then writes the scenario's registers (NCO_MODE included) and reads
each back. The
scenarios are sized for the first synthesis, which has one lane. The R12 assertions are immediate
assertions in the RTL (``lane_sram`` for no read and write of one address in one cycle, ``cf_seq`` for a
pass turnaround of at most 8 cycles), so every run that moves gates through a lane checks them, and a
failed assertion fails the run. The last column names the cases of :doc:`design_review` that a run
covers, or the area of :doc:`interface` it is about. C2 to C11 are findings of the review of partial
resets and the NCO, whose resolutions are now part of :doc:`spec` and :doc:`interface`.

================ ===================================================================== ===============
Run              Checks                                                                Covers
================ ===================================================================== ===============
``workload``     Three dwells of 16 gates at four passes, T1 3,400 and T2 5,100        R2, R6, L1, L2
                 samples (``workload.scn``), compared with the model. The peak window
                 runs from the first result of dwell 1 to the result five gates before
                 its end, while dwell 2 streams in. CYCLES and LANEn_BUSY are read at
                 both ends: every lane present must be busy in at least 95% of the
                 window's cycles, an absent lane's counter must stay 0, CYCLES must
                 match the elapsed time, and samples must arrive throughout. The times
                 of the two reads are printed as ``FIGURE peak_start_ns`` and ``FIGURE
                 peak_end_ns``. Each present lane's LANEn_GATE_MAX must be at least
                 4,040, the terms of four passes at one a cycle (920 in pass 1, whose
                 F1 takes only the 80 terms at measured slots, and 1,040 in each later
                 pass), the largest is printed as ``FIGURE gate_cycles`` and must be
                 at most 5,000, and an absent lane's reads 0. A write then clears
                 every LANEn_GATE_MAX (RW0) and counts no error.
``full_gates``   One dwell of all 256 gates (``full_gates.scn``), written as GATES     256 gates
                 0x1FF and PASSES 0, compared with the model. READs of STATUS run
                 against the MOMENT stream, and on a link that has not stalled a
                 READ_DATA may be passed by at most two MOMENT packets.
``clutter``      36 gates at four passes (``clutter.scn``): noise-only gates 0 to 7,   R1, S2, S3, S12,
                                                                                       C4, C5, C6
                 clutter-only 8 to 17, clutter with weather at velocity 5,120 (18 to
                 26) and at -20,480, beyond the short interval's Nyquist velocity (27
                 to 35). Moments are compared with the model, and their meaning is
                 checked: the clutter-only gates 14 to 17 have a CLUTTER_RATIO at
                 least 1,701 (20 dB) above the mean of noise gates 3 to 7 and a POWER
                 at most 512 (6 dB) above theirs, and weather gates 24 to 26 and 33 to
                 35 have a VELOCITY within 1,024 of the target's and a POWER 20 dB
                 above the noise. Then 24 gates at two passes with NCO 0x3A5E2C17
                 (``sync_offset.scn``): after a provisional restart, a dwell whose
                 intervals are one sample off T1 and T2 or at the tolerance edges,
                 none of them a whole number of IF cycles. Moments are compared with
                 the model, the clutter-only gates 12 to 15 must lose at least 40 dB
                 (a CLUTTER_RATIO of 3,402, where the model gives 5,488 or more, and
                 820 if the NCO restarted at every sync) and have a POWER at most 6 dB
                 above noise gates 3 to 5, and weather gates 22 and 23 must have a
                 VELOCITY within 1,024 of 6,144. The same dwell for a transmitter
                 that restarts its IF at every sync, with NCO_MODE.RESTART set to
                 match (``sync_restart.scn``), must meet the same bounds (the model
                 gives 5,439 or more, and 820 for either crossed pair). Last, four
                 dwells of four gates with NCO 0x3A5E2C17 (``nco_write.scn``):
                 NCO_FREQ is written in pulse 15 of dwell 0, back in pulse 15 of
                 dwell 1, and again in pulse 7 of dwell 2. Every dwell is compared
                 with the model, in which a dwell keeps the copy taken at its
                 provisional pulse 0, and the NCO's step into a sync sample uses the
                 copy in force before that sync.
``framing``      Three gates, T1 411, T2 617, tolerance 7 (``framing.scn``): a first   R4
                 sync that opens a T2 interval, a dwell with every interval at the
                 tolerance edge, a missing sync, an extra sync, a bad last interval,
                 intervals one sample outside the tolerance above and below T1 and T2,
                 and rx_reset in mid-dwell. T1, T2 and the tolerance mix ones and
                 zeros, so that a wrong bit in either bound moves an edge. DWELLS and
                 STATUS are checked in every interval, the five surviving dwells are
                 compared with the model, and DWELL_DROPPED is tested as W1C (a 0 and
                 the other bit leave it, a 1 clears it, the next drop sets it again).
``resets``       Each reset alone in mid-traffic (``resets.scn``), with random         resets
                 back-pressure on ``host_tx_ready``. RX_RESET during the processing of
                 a dwell: RX_ACTIVE reads 0 and PROC_ACTIVE 1, MOMENT packets keep
                 coming, the dwell being filled is dropped, and a sync is sent on the
                 first ``adc_clk`` after RX_ACTIVE reads 1. PROC_RESET during
                 processing: the dwell is abandoned, the next one is accepted and
                 numbered 0. PROC_RESET released about 50 samples before the sync that
                 completes a dwell: that dwell is accepted and numbered 0. PROC_RESET
                 from the last gate of pulse 7 of a dwell to its pulse 12, while the
                 dwell before is processed (``proc_reset_fill.scn``, noise in every
                 pulse): the dwell fills one bank and is accepted whole, numbered 0
                 and compared exactly. PROC_RESET held across a dwell's completion:
                 dropped as an overrun, and DWELL_OVERRUN clears alone. ``rst_n``
                 while a MOMENT is on the link and a host WRITE is half sent: the
                 MOMENT is cut, the WRITE has no effect, a READ offered from the end
                 of the reset is taken on the first edge that ``host_rx_ready`` is
                 high, CYCLES counts from the release, every register (CONFIG
                 included) reads its reset value, and dwell 0 comes out again after
                 the first sync. PASSES is written as 7.
``bist``         ``bist_start`` held high through ``rst_n`` starts nothing, and        R3, S8, S15, L2
                 neither does its fall. BIST by a CTRL write during pulse 3 of a
                 dwell, and by the pin during pulse 1 of another (``bist.scn``).
                 STATUS is polled throughout: BIST_BUSY with RX_ACTIVE and PROC_ACTIVE
                 0, then BIST_DONE, BIST_PASS and BIST_FAIL_ID 15. Each BIST must last
                 from the March C- count for the lane count to a tenth more (see
                 below). A CTRL start and a pin start while the second BIST runs must
                 not restart it. The dwell in flight is dropped, the dwell being
                 processed is abandoned, CYCLES and DWELLS keep their counts, a sync
                 follows on the first ``adc_clk`` after RX_ACTIVE reads 1, and the
                 next dwell is compared with the model, numbered 0.
``host_errors``  Packets truncated by START (after a payload byte, right after 0x7D,   R8, S7
                 and an idle START before a packet), of wrong LEN (0, 2, 4 and 6), of
                 unknown TYPE (0x00, 0x03, 0x81, 0x82), with a bad CHECK, with a bad
                 escape, of unknown address (nine READs and two WRITEs, 0x0F among
                 them), writing each read-only register (CONFIG included), longer than
                 their LEN, and bytes after an error: each must get no answer within 3
                 us, raise RX_ERRORS by exactly one and change no register, and the
                 next good packet must work. Bytes between packets are ignored and not
                 counted. WRITE data and READ_DATA with 0x7E and 0x7D, and CHECK bytes
                 that need escaping in both directions, read back correctly. NCO_MODE
                 at 0x0E, next to the first unknown address, reads 1 after all ones
                 are written and 0 after 0, and counts no error. RX_ERRORS is cleared
                 by a write. ``rst_n`` in the middle of a WRITE leaves the register
                 alone, and the rest of the packet is ignored and not counted.
                 ``rst_n`` in the middle of a READ_DATA cuts it, and the next READ is
                 answered whole.
``overrun``      T1 equal to T2 (650 samples), four gates at two passes, seven dwells  overrun, S6
                 (``overrun.scn``). ``host_tx_ready`` is held low for 400 us from the
                 first MOMENT, which makes an overrun certain, and then for 120 to 280
                 us at a time. DWELL_OVERRUN must be set, accepted plus dropped must
                 equal the dwells completed, and every accepted dwell must arrive
                 whole, numbered in turn and in gate order, and equal a later dwell of
                 the model. DWELL_OVERRUN is tested as W1C.
``backpressure`` Three dwells of eight gates (``backpressure.scn``) read out through   back-pressure
                 stalls of 2 to 30 us on ``host_tx_ready`` and random gaps on the host
                 input, compared with the model: no packet lost, corrupted or out of
                 order, and no overrun. Three READs sent while the link is held shut
                 must come back with at most one MOMENT packet between each pair.
                 Then two dwells of two gates (``overlap.scn``) with the link held
                 shut from the middle of dwell 0's last interval until 5 us after
                 dwell 1 completes. When dwell 1 completes no MOMENT may have left
                 and one must be waiting at the port. Two gates fit in the input
                 regions of a lane, so the reader has loaded all of dwell 0 and
                 dwell 1 must be accepted: a DWELLS READ sent under the stall must
                 show both accepted and no drop, DWELL_OVERRUN must stay 0, DWELLS
                 must not change afterwards, and both dwells must arrive whole and
                 in order, equal to the model's.
``registers``    Reset values of the whole map (CONFIG and NCO_MODE included), CYCLES  registers, S10,
                 from reset, five patterns in every RW register with unused bits       L2, L5, C12
                 reading 0, CTRL's RX_RESET and PROC_RESET seen in STATUS, STATUS
                 unchanged by writing all ones with nothing to clear, RX_ERRORS
                 cleared by a write, and WRITEs and READs of one register queued back
                 to back. Three dwells of one gate (``registers.scn``, GATES written
                 as 0) run while PASSES and NOTCH_WIDTH change during processing and
                 GATES, T1_COUNT, T2_COUNT, TOLERANCE and NCO_FREQ during filling,
                 each restored before the dwell ends: no dwell in flight may change.
                 Then LANEn_BUSY and LANEn_GATE_MAX of every lane, their RW0 clearing,
                 and DWELL_DROPPED as W1C after a dropped dwell. Two dwells of two
                 gates (``overlap.scn``) are played with 200-sample intervals, so the
                 second completes while the first is still in the lane (which the run
                 checks from the packets out so far), and NOTCH_WIDTH is written to 0
                 while the second fills. Each dwell must match the model at the width
                 it had at its bank swap (``overlap_notch0.scn`` for the second). A
                 TOLERANCE above T1_COUNT and T2_COUNT (``wide_tolerance.scn``) gives
                 lower bounds of 0, and a dwell of short intervals must be accepted.
                 Its GATES, T1_COUNT, T2_COUNT, TOLERANCE, NCO_FREQ and NCO_MODE are
                 written while RX_RESET is held, over other values of each, and must
                 read back before the clear is released. The dwell after it must match
                 the model for the new values.
                 Last, in test mode the clears are kept out of the ADC side's
                 asynchronous resets, but the synchronous clears of the core still
                 act. STATUS must show RX_ACTIVE and PROC_ACTIVE after reset,
                 PROC_ACTIVE alone at 0 with CTRL 2, both at 0 with CTRL 3, and
                 PROC_ACTIVE at 1 again with CTRL 0. RX_ACTIVE is not checked after an
                 rx reset in test mode, because :doc:`spec` does not say whether the
                 rx clear, which waits for the ADC side to be seen in reset, is
                 released there. Still in test mode, 40 READs of ID are each
                 followed by ``rst_n``, at 5 ns steps from the READ's last byte on.
                 Some resets must fall before the READ_DATA reaches the link and
                 some after, an answer that arrives must be whole, and no byte may
                 follow a reset outside a packet.
``reset_timing`` Partial resets against the ADC stream, each timed by the host_clk     C2, C7, C9,
                 cycle in which its WRITE starts, with dwells of one gate. The run     C10, C11
                 first counts the READs that the chip takes while host_tx_ready is
                 held low. Three one-cycle RX_RESETs in pulse 2 of a dwell
                 (``rx_short.scn``, NCO 0x3A5E2C17): CTRL 1 and CTRL 0 are queued
                 behind all those READs but two, so they run in consecutive cycles
                 when the link opens 10, 30 and 50 samples after the sync, and the
                 dwell after each must match the model, whose NCO restarts at the next
                 sync. Two more rx resets are each followed by a sync on the first
                 adc_clk after the TYPE byte of the first or second READ_DATA of a row
                 of STATUS READs sent right after CTRL 0. If that READ shows
                 RX_ACTIVE, the sync must open the provisional pulse 0 and the dwell
                 after it must match the model, otherwise it is not compared. Then
                 RX_RESET is written against 20 syncs that end pulse 15 with the last
                 gate still due (a T2 interval of exactly 100 G) and 20 that end a bad
                 interval in pulse 6 (``rx_offsets.scn``), from 240 ns before to 190
                 ns after the sync, in 10 ns steps around the sync's arrival and
                 around the last gate's write. Each dwell must be counted once,
                 accepted or dropped, and each bad interval once as dropped,
                 DWELL_DROPPED must be set exactly when a drop was counted, both
                 outcomes must occur at the pulse 15 syncs, and every accepted dwell
                 must arrive whole. Last, PROC_RESET around 36 completions
                 (``proc_offsets.scn``): twelve held for one WRITE's length across
                 both ends of the window in which a completion becomes an overrun, and
                 24 of one cycle, queued as above, in three passes of 10 ns steps at
                 different core_clk phases. Each completion must be counted once,
                 DWELL_OVERRUN must be set exactly for an overrun, an overrun must
                 send no MOMENT, and an accepted dwell must either send nothing
                 (abandoned) or arrive whole, numbered 0 and equal to the model's. The
                 held and the one-cycle PROC_RESETs must each give all three outcomes.
                 Then twelve RX_RESETs (``rx_stale.scn``), each written from 238 to
                 128 ns before a sync in 10 ns steps, so that the clear falls a few
                 samples after the sync while the ADC FIFO still holds it. The
                 interval after each is T1 plus the samples an rx reset loses. Every
                 dwell after a reset must match the model and DWELLS and STATUS must
                 follow the framing table at every checkpoint, so a sync replayed
                 from before the reset, which would make the next sync pulse 1,
                 fails the run.
``bist_offsets`` BIST started by the pin against two syncs that end pulse 15 with the  BIST
                 last gate still due (``bist_offsets.scn``, one gate, a T2 interval
                 of exactly 100 G), 200 ns and 450 ns after the sync reaches the
                 pins. Each dwell must be counted once, accepted or dropped,
                 DWELL_DROPPED must be set exactly when it was dropped, DWELL_OVERRUN
                 never, a dropped dwell must send no MOMENT and an accepted one at
                 most its one gate (BIST abandons it), and both outcomes must occur.
                 BIST must pass each time. The dwell after the second BIST must be
                 accepted, numbered 0 and equal to the model's.
================ ===================================================================== ===============

Requests that meet
~~~~~~~~~~~~~~~~~~

Each outcome of "Where requests meet" in :doc:`interface` is shown by the runs below. Where the order is
free, a run can only check that the outcome is one of the legal ones and that each is reached.

=================================== ===================== ====================================================
Case                                Run                   What is checked
=================================== ===================== ====================================================
Host packet against an rx clear, a  ``resets``,           STATUS and CTRL read while RX_RESET is held, STATUS
processing clear or BIST            ``registers``,        while PROC_RESET is held and with both, CTRL 0
                                    ``bist``,             taken in each, STATUS polled and CTRL read as 0
                                    ``reset_timing``      while BIST runs, every READ of ID queued behind a
                                                          one-cycle clear answered whole, and the six
                                                          receiver registers written under RX_RESET read
                                                          back and used by the first dwell after it
                                                          (``wide_tolerance.scn``)
Register write against a dwell in   ``registers``,        moments equal to the model's for the values of the
flight, PASSES or NOTCH_WIDTH while ``clutter``           dwell's provisional pulse 0 or bank swap, with
a lane processes the dwell before                         PASSES and NOTCH_WIDTH written while a lane holds
                                                          the dwell before (``registers.scn``,
                                                          ``overlap.scn``) and NCO_FREQ in pulses 15 and 7
                                                          (``nco_write.scn``)
READ against moment packets         ``full_gates``,       at most two MOMENT packets pass a READ_DATA on an
                                    ``backpressure``      open link, at most one between READ_DATAs that
                                                          wait in a stall
WRITE followed by READ of one       ``registers``         four WRITE and READ pairs of T2_COUNT sent back to
register                                                  back, each READ returning its WRITE
BIST against traffic                ``bist``              a start by CTRL in pulse 3 and by the pin in pulse
                                                          1 of a dwell: the dwell counted as dropped, the one
                                                          being processed abandoned, the next numbered 0 and
                                                          equal to the model's, starts during BIST ignored
Bank swap against a slow reader     ``overrun``           DWELL_OVERRUN set, every dwell counted once, every
                                                          accepted dwell whole and in order
RX_RESET between the sync ending    ``reset_timing``      each dwell counted once, both outcomes reached
PULSE 15 and the last gate's write                        (``rx_offsets.scn``)
BIST between the sync ending PULSE  ``bist_offsets``      each dwell counted once, both outcomes reached,
15 and the last gate's write                              nothing sent for a dropped dwell
                                                          (``bist_offsets.scn``)
Dwell completing under the          ``resets``,           an overrun that sends no MOMENT
processing clear                    ``reset_timing``
Dwell completing as PROC_RESET is   ``reset_timing``      overrun, abandoned and whole dwells each reached
released                                                  by held and by one-cycle clears
                                                          (``proc_offsets.scn``)
Link stalled when a dwell completes ``overrun``,          under stalls of 120 to 400 us dwells are both
                                    ``backpressure``,     accepted and dropped and every accepted dwell
                                    ``registers``         arrives whole, stalls of 2 to 60 us give no
                                                          overrun, a dwell completing while the one
                                                          before is still in the lane is accepted
                                                          (``overlap.scn``), and so is a dwell completing
                                                          on a shut link while the MOMENT packets of the
                                                          one before (two gates) wait, counted once and
                                                          both arriving whole and in order
=================================== ===================== ====================================================

The cases not in the table are listed under "Not covered".

Resets one at a time
~~~~~~~~~~~~~~~~~~~~

The adc and host reset domains of :doc:`spec` have no source of their own. The adc domain is reset by
RX_RESET and BIST as well as by ``rst_n``, and the host domain only by ``rst_n``, so the resets that can
be applied alone are the four below.

============== ============================================ ===============================================
Reset          Alone in mid-traffic                         First access after it ends
============== ============================================ ===============================================
``rst_n``      ``resets``: a MOMENT held on a stalled link, ``resets``: a READ offered from the release is
               a WRITE half sent and samples streaming.     taken within nine ``host_clk`` edges and
               ``host_errors``: inside a WRITE and inside   answered. Every run: ``host_rx_ready`` rises
               a READ_DATA                                  within eight ``host_clk`` cycles
RX_RESET       ``resets``: while a dwell is processed,      ``resets``, ``reset_timing``
               with random back-pressure. ``framing``:      (``rx_short.scn``): a sync on the first
               in mid-dwell                                 ``adc_clk`` after a READ shows RX_ACTIVE, also
                                                            after one-cycle clears. ``rx_stale.scn``: a
                                                            clear while the ADC FIFO holds a sync, which
                                                            must not come out after it
PROC_RESET     ``resets``: while a dwell is processed,      ``reset_timing`` (``proc_offsets.scn``): held
               during a fill, held across a completion      and one-cycle clears released in 10 ns steps
                                                            around a completion
BIST           ``bist``: by CTRL and by the pin in          ``bist``: a sync on the first ``adc_clk`` after
               mid-dwell. ``bist_offsets``: by the pin      RX_ACTIVE reads 1, then the next dwell compared
               just after a dwell's last sync
============== ============================================ ===============================================

The first ``adc_clk`` after RX_ACTIVE is seen at the ports lies some 110 ns after it rises (see "Not
covered"). After ``rst_n`` the first sync follows the reads of the reset values and the configuration,
long after RX_ACTIVE rises, so no run offers a sync in the first ``adc_clk`` cycles after ``rst_n``.

Peak window with one lane
~~~~~~~~~~~~~~~~~~~~~~~~~

The power and drop checks need a window in which every lane runs four-pass gates while samples stream.
One lane takes 4,147 cycles a gate at four passes on its own, and the workload run measures 4,218
with the lane waiting for ``ac_est`` (:doc:`spec`, Timing of a lane), so a dwell of G gates needs a little under 4,400 G core cycles. A dwell lasts 8 (T1 + T2) ADC samples, or 20 T1
samples when T2 is 1.5 T1, and each sample is 1.2 core cycles, so the lane keeps up when T1 is above
about 185 G. The model's own estimate counts 5,000 cycles a gate and marks dwells as timing dependent
below 208 G. The workload uses 16 gates and T1 3,400 (212 G): a dwell lasts 680 us (81,600 cycles)
and its processing about 70,000 cycles, so the lane is busy through the whole of dwell 1's processing
while dwell 2 streams in. The window, from dwell 1's first result to that of its gate 11, spans about
46,000 cycles (387 us), and the lane reads busy in all of them.

BIST duration
~~~~~~~~~~~~~

March C- makes 10 accesses a word on each macro port, one port at a time. The eight buffer ports have
512 words and each lane adds two ports of 256 words, so a BIST takes at least
10 (8 x 512 + 2 LANES x 256) cycles: 46,080 with one lane, 51,200 with two. The testbench measures from
the start (the pin's edge, or the CTRL write's last byte) to the STATUS read that first shows BIST_DONE,
which can only add time, and accepts up to a tenth above the minimum for the steps between elements
and ports. The runs measure about 46,250 cycles with one lane.

Running
-------

From the repository root, after any change to a scenario, regenerate its case files and then run the
bench through the sign-off tool::

    python3 model/gen_cases.py --lanes 1 tests/cases/*.scn
    signoff run signoff/photinia.toml --only lock,design,bench

``design.json`` lists the twelve runs. With one lane they simulate about 24 ms together, in about 22 s of
Verilator time on a quiet machine:

================ ============== ============
Run              Simulated      Verilator
================ ============== ============
``workload``     2.6 ms         2.3 s
``full_gates``   6.3 ms         5.5 s
``clutter``      4.4 ms         3.8 s
``framing``      0.75 ms        0.6 s
``resets``       1.6 ms         1.4 s
``bist``         1.5 ms         1.3 s
``host_errors``  0.19 ms        0.2 s
``overrun``      0.80 ms        0.7 s
``backpressure`` 2.0 ms         1.8 s
``registers``    0.45 ms        0.4 s
``reset_timing`` 2.4 ms         2.3 s
``bist_offsets`` 0.98 ms        0.9 s
================ ============== ============

Mutants and coverage are measured with ``--only mutants`` and ``--only coverage``. The last mutant
measurement caught 28 of 30 mutants drawn over all modules and 18 of 20 in control logic, and the last
coverage measurement reached 99.6% of the RTL's lines and 99.1% of its branches.

Not covered
-----------

Some rules cannot be reached from the ports in a run of reasonable length, or cannot be timed from them:

* a STATUS write that clears a bit in the same cycle as the event that sets it, and an RW0 write in
  the same cycle as an update,
* a register write executed in the cycle in which the receiver takes its copy at PROVISIONAL or the
  buffer at a bank swap, where the order is free,
* RX_ERRORS saturating at 65,535, DWELLS wrapping and LANEn_GATE_MAX saturating,
* a BIST that finds an error (the behavioural SRAMs have none),
* scan shift, which the netlist simulations cover,
* with one lane, the scheduler's and the estimators' turn to the next lane, which the coverage report
  lists as unreached branches.

The compensation FIR's saturation is not reached by the shared stimulus, whose targets cover whole
gates. With the model's receiver, the largest gate part found from full-scale targets of whole gates is
32,274. Only a waveform that changes sign sample by sample, following the filters' impulse response,
drives the FIR into saturation.

Under a stall, the number of a dwell's gates that the reader can load while that dwell's MOMENT packets
wait follows from the depth of the chip to host FIFO (:doc:`interface`) and the two input regions of each
lane. The ``backpressure`` run shows an accepted dwell on a shut link only behind a dwell of two gates.
Behind a longer dwell, where that depth decides the outcome, no run tests it.

PROC_RESET is released as close before a dwell's completion as the host link allows (about 50 samples)
rather than in the exact cycle before it.

BIST lasts 0.39 ms, so the ``bist_offsets`` run places only two starts in the pulse-15 window rather
than sweeping it in small steps. The two were chosen from a sweep of 20 starts from 100 ns before to
850 ns after the sync, 50 ns apart, which is not part of the bench: every start up to 300 ns dropped
the dwell and every start from 350 ns on accepted it, each counted once. The ports do not show where
the window begins, so the run cannot tell a drop inside the window from one before the sync is taken.

The ports do not show in which core_clk cycle a completion meets the processing clear, so the
``reset_timing`` run checks only that every outcome is a legal one and that the sweeps reach all of
them. A reader that ignores the clear in its first cycle (finding C2) accepts the dwell that completes
there and then abandons it, which from the ports looks like a completion one cycle earlier. That
mutant passes, because it only moves the edge of the overrun window by one cycle. The one-cycle
PROC_RESET of that run lasts 8.3 ns against steps of 10 ns, so a single pass can miss the cycle in
which a completion meets it. Three passes at different core_clk phases are made for that reason, and in
the last measurement every pass met it at least once.

The one-cycle RX_RESET is arranged through the command queue, but its length cannot be seen at the ports.
The hazards of finding C9 lie in the order of untimed reset paths, which an RTL simulation without
delays does not show, so releasing the rx clear without waiting for ``adc_running`` passes every run.

A READ of STATUS runs at least 110 ns or so before the earliest sync the testbench can offer once the
READ_DATA starts to arrive (the sync reaches the pins 150 ns after the READ's last byte). An RX_ACTIVE
that rises up to that much before syncs are taken, as finding C10 describes (about 7 ``adc_clk`` and 3
``core_clk`` cycles), is not seen. RX_ACTIVE taken from the rx clear alone passes.

Surviving mutants
-----------------

The mutant check has drawn mutants that the chip bench did not catch. The ones we could reach now have
a test, and the others change nothing at the ports, for the reasons below. Two unit benches cover the
clock gates. ``tests/unit/clock_gate_tb.sv`` (``tests/unit/run_clock_gate.sh``) checks ``gated_clk`` in
every half cycle with each enable alone, with both, and with the enable changing while the clock is
high. The lane bench ``tests/unit/cf_lane_tb.sv`` checks that an idle lane's clock stops, runs in every
cycle with ``scan_en`` high, and stops again after it.

* A lost reset of ``hold`` in ``ac_est``. The flag only blocks ``est_ready``. The processing clear of
  the estimators is 1 while ``rst_n`` is low and in the first cycle after the release, and it also
  opens the estimators' clock gate, so ``hold`` is 0 after that first edge in either case. In that
  cycle the lanes and the scheduler are under their own clears and offer no result, so a stale
  ``est_ready`` is not used.
* A lost reset of ``out_valid`` in ``rx_cic``. The CIC runs on ``core_clk`` without a gate, and its
  only reader is ``rx_cfir``. In every cycle where the two can differ (in reset and the first cycle
  after it) the rx clear is 1, so both the CIC flag and the FIR's fill depth and phase take their clear
  values, and the FIR's delay line shifts in any case then. An rx reset clears the flag synchronously
  in both versions.
* A lost reset of ``sending`` in ``host_tx`` is caught by the test mode part of the ``registers`` run.
  Outside test mode it cannot show. The chip to host FIFO leaves reset through a reset_sync in each
  domain and then waits for its read side to be seen running, which takes longer than the eight
  ``core_clk`` cycles in which a stale ``sending`` runs out its packet, so none of those bytes are
  taken. The same sweep of ``rst_n`` outside test mode passes with this mutant.
* ``sample_fifo.wr_reset.stable`` stuck at 1 in ``adc_capture`` is caught by the ``rx_stale.scn``
  part of the ``reset_timing`` run.
* ``test_enable`` of lane 0's clock gate stuck at 0 is caught by the lane bench and the clock gate
  bench. At the chip's ports it cannot show. ``scan_en`` must be 0 in functional use, and raising it
  opens every clock gate at once, which the rx FIR's delay line does not allow (the framer's assertion
  fails). A lane whose clock runs in every cycle gives the same results, since the lane bench with
  ``scan_en`` held high fails only its check that the idle clock stops.
* ``notch_width[1]`` written on every gate load in ``cf_lane``, whichever input region is loaded. The
  width is read only when the sequencer starts a gate (``notch_q`` in ``cf_seq``). A gate that waits
  in region 1 starts on the first edge at which the sequencer is idle, and region 0 is freed by the
  same ``gate_end`` that makes it idle. So the first word of the next load into region 0 comes at
  that start edge at the earliest, where the start still takes the old width. Loads and runs alternate
  between the regions, so region 1 cannot be waiting while region 0 is free for any other reason.

Derivative photinia-compact
---------------------------

The locked testbench runs unchanged on the derivative's file list (``design_compact.json``), with the
same twelve runs and expected files, through ``signoff run signoff/photinia_compact.toml``. The ID that
the testbench expects comes from the package listed ahead of it, ``tb/photinia_build_compact.sv``
(0x52535011, build 1 in bits 7:4) here and ``tb/photinia_build_base.sv`` (0x52535001) in the base.
All twelve pass. A gate's first pulse leaves the buffer one cycle later than in release 1.0 (four cycles after
the gate is taken instead of three), which no run can see at the ports, and ``gate_cycles`` stays at
4,218. BIST takes 46,117 cycles against 46,202.

The bench is compiled without assertions, so the buffer wrapper's access rule is not checked in its
runs. Two unit benches cover the derivative's own modules:

* ``tests/unit/rgb_compact_tb.sv`` (``run_rgb_compact.sh``) drives one ``rgb_sram_compact`` with five
  illegal accesses (a read followed by a write, the same read on two edges and an address change on
  the edge after a write, on the functional port, and the last two on the BIST port), and the runner
  passes only if the wrapper's assertion fires in each. It then runs ``rgb_ctrl_compact`` with its two
  wrappers, ``lane_sched`` and ``mbist_compact`` through fills of random length, more than 200 bank
  swaps (some on the edge after the last fill write), gate reads under random backpressure, clears,
  overruns and a BIST, and checks every pulse against what was written and that the assertion stays
  quiet. Its macro model drives a wrong word until 9.05 ns after each read edge, so a DOUT register
  loaded at the first edge fails it.
* ``tests/unit/mbist_compact_tb.sv`` (``run_mbist_compact.sh``) checks a passing BIST (fail id 15,
  46,080 to 50,688 cycles at one lane), five writes and five reads of every word, and a stuck bit
  reported as 0 on bank 0's SRAM, 1 on bank 1's and 8 or 9 on the lane ports.

Each check of both benches was seen to fail on a deliberately broken scratch copy of the RTL (16
copies, none kept). The BIST compare treats an unknown read word as a pass, as release 1.0's does; the
unit bench therefore models the slow read with a wrong constant rather than X.

Coverage and mutants on the derivative: 99.4% of lines and 98.9% of branches, 28 of 30 mutants and 18
of 20 control mutants killed, the four survivors being release 1.0's (``signoff run
signoff/photinia_compact.toml --only coverage,mutants`` at commit e1d36e4).
