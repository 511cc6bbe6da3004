Photinia-RSP specification
==========================

Photinia-RSP is the range processor of a staggered-PRT X-band weather radar. It takes 14-bit ADC
samples at 100 MS/s, forms 256 range gates of 150 m as 16-bit I/Q for every pulse, holds a dwell of 16
pulses, removes ground clutter from each gate with an iterative frequency-domain filter, and sends power,
clutter ratio, spectrum width and unfolded velocity for every gate to a host over a byte-wide link. The
core clock is 120 MHz. The chip is built in IHP SG13G2 as one flat level, ``photinia``, with 68 pads,
nine SRAMs and about 41,000 standard cells. Ports, registers, packets and resets are specified in
:doc:`interface`. This page gives the function, bit-exact where the testbench compares results, the
memories, the clocks and the unit interfaces. The floorplan and power grid are in :doc:`floorplan`.

The reference model in ``model/`` implements this page in integer arithmetic and produces the
testbench's inputs and expected results.

Data flow
---------

Samples enter on the west edge and moments leave on the east edge.

================= ================================================ ========== ===========
Unit              Modules                                          Clock      Cells
================= ================================================ ========== ===========
ADC capture       ``adc_capture``                                  adc, core  550
Receiver          ``rx_nco``, ``rx_mixer``, ``rx_cic``,            core       13,800
                  ``rx_cfir``, ``rx_pulse``
Range-gate buffer ``rgb_ctrl``, 8 ``rgb_sram``                     core       2,800
Lane scheduler    ``lane_sched``                                   core       130
Clutter filter    ``cf_lane`` with ``cf_seq``, ``cf_cmac``,        core       7,200 each
lane (LANES)      ``cf_notch``, ``lane_sram``
Estimators        ``ac_est``, ``mom_calc``                         core       9,400
Host link         ``host_rx``, ``host_tx``, ``cfg_regs``           host, core 3,800
Memory BIST       ``mbist``                                        core       350
Test and reset    ``test_ctrl``, ``reset_sync``                    all        25
================= ================================================ ========== ===========

The cell counts are from synthesis of each unit alone, without buffers (the plan had estimated 400,
9,000, 3,000, 500, 6,500, 6,000, 3,000, 1,000 and 300). The whole chip's count is in
``runs/first_synthesis.rst``.

``LANES`` (1 to 3) is the only sizing parameter of ``photinia`` and ``photinia_core``. The first synthesis
set it to 1, the value whose cell and SRAM area comes nearest the planned 32,000 cells plus ten SRAMs
(``runs/first_synthesis.rst``). One lane takes 4,147 cycles a gate at four passes, against the 5,625
that a 12 ms dwell of 256 gates allows, so it keeps up alone. Every rate change in the receiver is a
clock enable, and no clock is divided.

Number formats
--------------

All samples are two's complement. A complex word in memory or on an internal bus is 32 bits, with the
real part (I) in bits 31 to 16 and the imaginary part (Q) in bits 15 to 0. ``>>>`` is an arithmetic
shift right, which rounds toward minus infinity. ``rnd(a, s)`` is ``(a + 2^(s-1)) >>> s``, rounding
half up. ``sat16(a)`` clamps to -32768 to 32767. Tables of constants are computed with
``floor(v + 0.5)`` and are listed by ``model/tables.py``, which the RTL table generator also uses.

Receiver
--------

ADC samples (``adc_data``, 14 bits, two's complement) and the range-zero mark (``adc_sync``) are
registered at the pads on ``adc_clk`` and cross to ``core_clk`` in an asynchronous FIFO. The core takes
at most one sample a cycle, so at 120 MHz the FIFO never fills. Let n be the sample index since the last
sample with ``adc_sync`` high, so that the sync sample has n = 0.

NCO and mixer
  The NCO runs on without a break across syncs, so that fixed clutter keeps its phase from pulse to pulse
  when an interval does not hold a whole number of IF cycles (600 us of a 30.0005 MHz IF is 18,000.3
  cycles, which would turn clutter by 108 degrees a pulse if the phase restarted at every sync). The
  phase of sample k is ``phase(k) = (phase(k-1) + F(k-1)) mod 2^32``, where F(k-1) is the receiver's copy
  of NCO_FREQ in force when sample k-1 was taken, so the step into a sync sample still uses the old copy
  and the step out of it uses the new copy.
  The phase is 0 at the sync sample that takes the framer out of HUNT (the first sync after ``rst_n``, an
  rx reset or BIST). A transmitter that restarts its IF at every trigger needs the old behaviour instead,
  so NCO_MODE.RESTART, copied with NCO_FREQ, sets the phase of a sync sample to 0 whenever the copy in
  force before that sync is 1. The table index is ``p = phase[31:22]`` (10 bits),
  split into the quadrant ``q = p[9:8]`` and ``i = p[7:0]``. The quarter-wave table holds
  ``S[i] = floor(32767 * sin(2 pi (2i + 1) / 2048) + 0.5)`` for i = 0 to 255. Then ``sin(p)`` is
  ``S[i]``, ``S[255-i]``, ``-S[i]``, ``-S[255-i]`` for q = 0, 1, 2, 3, and ``cos(p) = sin((p + 256) mod
  1024)``. The mixer gives ``I(n) = rnd(x(n) * cos(p), 13)`` and ``Q(n) = rnd(x(n) * -sin(p), 13)``,
  both within 16 bits. Rounding here and after the CIC keeps the gate samples free of a DC offset, which
  flooring would add (about -0.9 LSB on each part).

CIC decimator
  Fourth order, decimation by 25, with 35-bit registers that wrap. All integrator and comb registers are
  cleared when the sync sample arrives, before it is added, so the decimation phase restarts at every
  sync and an interval one sample off nominal moves no gate. For each sample, in this order and all from
  the values before the update: ``i4 += i3``, ``i3 += i2``, ``i2 += i1``, ``i1 += x``. (The cascade is
  registered, so ``i4`` sees ``x`` three samples late.) After the update for a sample with n mod 25 = 24,
  the combs run once: ``d1 = i4 - z1``, ``d2 = d1 - z2``, ``d3 = d2 - z3``, ``d4 = d3 - z4``, then
  ``z1 = i4``, ``z2 = d1``, ``z3 = d2``, ``z4 = d3``. The output is ``c(m) = sat16(rnd(d4, 19))`` for the
  m-th such sample (m = 0, 1, ...). I and Q are filtered alike. The gain is 25^4 / 2^19 = 0.745.

Compensation FIR
  24 taps, decimation by 4, at the CIC output rate of 4 MS/s. Gate g is
  ``y(g) = sat16(rnd(sum over k = 0..23 of h[k] * c(4g + 3 - k), 15))`` with ``c(j) = 0`` for j < 0, so the
  delay line is empty at each sync. The taps (Q15, sum 32768) come from ``model/design_cfir.py``:

  ``180 237 77 -369 -987 -1451 -1330 -293 1677 4185 6523 7935 7935 6523 4185 1677 -293 -1330 -1451 -987 -369 77 237 180``

  The filters' delay centres gate g on sample 100 g - 239.5, so gate g covers range (g - 2.4) x 150 m.
  The host subtracts that offset, and gates 0 to 2 hold the start-up transient of each pulse.
  Gate g is complete once sample n = 100 g + 99 has been taken. Only gates 0 to G-1 are formed, where G is
  the dwell's gate count. The gate sample written to the buffer is ``{y_I(g), y_Q(g)}``.

Pulse and dwell framing
~~~~~~~~~~~~~~~~~~~~~~~

Pulse intervals alternate between T1 (600 us) and T2 (900 us). ``rx_pulse`` counts samples between syncs.
The interval of a pulse is the n of the next sync (the counter saturates at 131,071), and it matches
T1 when ``|interval - T1_COUNT| <= TOLERANCE``, and likewise for T2. A pulse is complete when its interval
is at least 100 G samples, so that all G gates were formed. The last gate of a pulse is written even when
the next sync follows right after sample 100 G - 1.

A dwell holds 16 pulses. Pulse 0 opens a T1 interval, so even pulses open T1 intervals and odd pulses T2.
On the uniform grid of 40 slots of 300 us, pulse p lies in slot ``s(p) = 5 floor(p/2) + 2 (p mod 2)``,
that is 0, 2, 5, 7, ..., 35, 37.

The framer is in one of the states HUNT, PROVISIONAL (pulse 0 written, its interval not yet known) and
PULSE p (p = 1 to 15). At every sync:

==================== ================================================= =====================================
State                Condition on the interval just ended               Next state for the new sync
==================== ================================================= =====================================
HUNT                 (no interval)                                      PROVISIONAL
PROVISIONAL          complete and matches T1                            PULSE 1
PROVISIONAL          anything else                                      PROVISIONAL (restart, nothing dropped)
PULSE p, p < 15      complete and matches T2 (p odd) or T1 (p even)     PULSE p+1
PULSE 15             complete and matches T2                            PROVISIONAL, and the dwell is done
PULSE p              anything else                                      PROVISIONAL, and the dwell is dropped
==================== ================================================= =====================================

The two tests are independent, so with T1_COUNT equal to T2_COUNT every interval of the right length
matches whatever the pulse. A dwell is *started* once it reaches PULSE 1. Dropping a started dwell sets the DWELL_DROPPED
status bit and counts in DWELLS. ``rx_reset`` (and BIST, which holds it) returns the framer to HUNT, and
if a dwell was started it is dropped in the same way. GATES, T1_COUNT, T2_COUNT, TOLERANCE, NCO_FREQ
and NCO_MODE are copied into the receiver at every sync that enters PROVISIONAL, so a register write takes effect at
the next dwell start and never changes a dwell in flight.

Every gate of the current pulse is written to the buffer as it is formed, into the fill bank at pulse
index p (0 in PROVISIONAL). A restart overwrites pulse 0. When a dwell is done the buffer is asked to
swap banks.

Range-gate buffer
-----------------

The buffer has two banks of four RM_IHPSG13_1P_512x64 SRAMs (``rgb_sram`` 0 to 3 are bank 0, 4 to 7
bank 1). SRAM k of a bank holds pulses 4k to 4k+3. Pulse p of gate g lies in SRAM ``p[3:2]`` at address
``{g[7:0], p[1]}``, in bits 31 to 0 for even p and 63 to 32 for odd p. The receiver writes one 32-bit half
with the bit mask.

The *fill bank* is written by the receiver. The *read bank* is read by the processing side. When a dwell
is done:

* if the reader is idle, the banks swap. The reader starts on the completed dwell, with its gate count G
  and the PASSES and NOTCH_WIDTH values of that moment, and the next dwell fills the other bank. The dwell
  is counted as accepted in DWELLS and numbered (8 bits, from 0 after ``rst_n`` or ``proc_reset``).
* if the reader is still loading gates of the previous dwell, the completed dwell is dropped whole, the
  DWELL_OVERRUN status bit is set, DWELLS counts a drop, and the next dwell fills the same bank again.

The reader is idle once every gate of its dwell has been loaded into a lane. The bank pointer is reset
only by ``rst_n``. ``rx_reset`` leaves the read side alone. ``proc_reset`` makes the reader idle and
abandons the rest of its dwell, and leaves the fill side alone.

Reading a gate takes two SRAM reads, each of all four SRAMs of the bank at once (the 256-bit read bus):
address ``{g, 0}`` gives pulses 0, 1, 4, 5, 8, 9, 12, 13 and ``{g, 1}`` gives 2, 3, 6, 7, 10, 11, 14,
15. The bus multiplexers at the spine offer these 16 pulses one at a time, in that order, to the lane that
takes the gate, at one pulse a cycle while the lane accepts.

Lane scheduler
--------------

Gates are handed to lanes in turn: gate j of the stream (counted over dwells, from 0 after ``proc_reset``)
goes to lane ``j mod LANES``, as soon as that lane has a free input region. Results are taken from the
lanes in the same order, so moments leave in gate order. A lane that finishes early waits.

Clutter-filter lane
-------------------

Each lane owns one RM_IHPSG13_2P_256x32 SRAM (``lane_sram``) and one complex multiply-accumulate
(``cf_cmac``). Its word addresses are:

========= ======== ===================================================
Region    Address  Contents
========= ======== ===================================================
GRID      0-39     time-domain grid, 40 slots
TEMP      64-103   stage outputs between the two factors of a transform
SPEC      128-167  spectrum, 40 bins
MEAS      192-207  windowed measured samples, by pulse
INPUT 0   224-239  raw samples of a waiting gate, by pulse
INPUT 1   240-255  the same, second region
========= ======== ===================================================

A gate is loaded into a free input region in the background while the previous gate runs. The region
stays in use until the gate's last result has been handed on.

Window
  ``u(p) = rnd(x(p) * w[p], 16)`` for each part, with the Hamming weights
  ``w[p] = floor(32767 (0.54 - 0.46 cos(2 pi (s(p) + 0.5) / 40)) + 0.5)``:
  ``2668 3769 7905 11926 18877 23462 29156 31620 32721 31620 27483 23462 16512 11926 6233 3769``.
  The extra halving leaves one bit of headroom for the transforms. ``u`` is written to MEAS.

Grid
  The input ``g(n)`` of a pass's forward transform is ``u(p)`` where n = s(p), and elsewhere zero in pass
  1 and the previous pass's inverse transform in later passes. This substitution is the restore step: it
  is made by the sequencer's read addresses, and GRID holds the inverse transform unchanged.

Transforms
  A 40-point DFT is taken in the Good-Thomas form with N1 = 5 and N2 = 8. The twiddle tables are
  ``C_N[m] = floor(A 16384 cos(2 pi m / N) + 0.5)`` and ``S_N[m]`` likewise with sin, with A = 1 except
  where stated. The forward twiddle is ``(C, -S)`` and the inverse ``(C, +S)``, at index ``m`` taken
  modulo N. Each output is one sum of 5 or 8 complex products accumulated in full precision, then
  ``sat16(rnd(sum, shift))`` on each part. The four stages are:

  ====== ============================================== ========================================== ===== ======
  Stage  Reads                                          Writes                                     A     Shift
  ====== ============================================== ========================================== ===== ======
  F1     ``g((8 n1 + 5 n2) mod 40)``, n1 = 0..4         ``TEMP[8 k1 + n2]``, W5 index n1 k1        1     15
  F2     ``TEMP[8 k1 + n2]``, n2 = 0..7                 ``SPEC[(16 k1 + 25 k2) mod 40]``, W8 n2 k2 1     16
  I1     ``SPEC[(16 k1 + 25 k2) mod 40]``, k1 = 0..4    ``TEMP[8 n1 + k2]``, W5 index n1 k1        1     16
  I2     ``TEMP[8 n1 + k2]``, k2 = 0..7                 ``GRID[(8 n1 + 5 n2) mod 40]``, W8 n2 k2   0.8   14
  ====== ============================================== ========================================== ===== ======

  F1 and I1 use the forward and inverse W5, F2 and I2 the forward and inverse W8 (A = 0.8 in I2). The
  twiddle values are:

  ==== ======================================================================
  W5   C: 16384 5063 -13255 -13255 5063, S: 0 15582 9630 -9630 -15582
  W8   C: 16384 11585 0 -11585 -16384 -11585 0 11585, S: 0 11585 16384 11585 0 -11585 -16384 -11585
  W8x  C: 13107 9268 0 -9268 -13107 -9268 0 9268, S: 0 9268 13107 9268 0 -9268 -13107 -9268 (A = 0.8)
  ==== ======================================================================

  So SPEC holds the DFT over 8, and a round trip gives back u to within about 1 LSB rms. For any 16-bit
  gate samples, any pass count and either notch width the stage outputs stay below 18,000, 22,300, 13,400
  and 25,000, so no stage saturates: each bound is the largest sum of absolute coefficients from the 32
  gate sample parts to one output part, times 32,768, plus the rounding of every earlier step carried
  through the stages (at most 100 LSB in I2 at pass 4). The product of a word (a, b) and a twiddle
  (c, d) is ``(a c - b d, a d + b c)``, each product 16 x 16 bits. A sum of eight terms needs 36 bits.

Notch and interpolation
  The zero-velocity bin and its replicas are bins k0 = 0, 8, 16, 24 and 32 (the stagger pattern repeats
  every 5 slots, so a stationary target shows in every eighth bin). With NOTCH_WIDTH = 1, for each k0 in
  that order, bins k0-1, k0, k0+1 are replaced by ``L + ((R - L) * j >>> 2)`` for j = 1, 2, 3, where
  ``L = SPEC[k0-2]`` and ``R = SPEC[k0+2]`` (indices modulo 40, values read before any replacement of this
  pass, each part separately). With NOTCH_WIDTH = 0, bin k0 alone becomes ``(L + R) >>> 1`` with
  ``L = SPEC[k0-1]`` and ``R = SPEC[k0+1]``. The notched bins of one k0 never overlap the neighbours of
  another, so the order does not change the result.

Passes
  A pass is F1, F2, notch, I1, I2. PASSES (1 to 4) passes run on a gate. The result of the gate is the last
  pass's GRID value at each measured slot, ``v(p) = GRID[s(p)]``, handed to the estimators in pulse order.
  The measured samples are not restored into the result, so a clutter-only gate is suppressed.

Known limits of the filter
  These follow from the definitions above and were found with the reference model.

  * Because every replica is notched and interpolated alike, the notch commutes with the 5-slot stagger
    pattern, so a pass leaves the unmeasured slots at zero and the restore feeds nothing new into the next
    pass. Passes 2 to 4 reproduce pass 1 to within rounding (14 LSB at most over 400 random gates). The
    lane still runs and times every pass, and the throughput figures count them.
  * NOTCH_WIDTH = 0 removes only about 4 dB of stationary clutter, because the window's main lobe spans
    two bins each side. NOTCH_WIDTH = 1 removes it completely.
  * The window's halving and the forward transform's division by 8 leave gate signals below about
    2 LSB at zero, which limits the lane's dynamic range to about 84 dB.
  * Weather at a velocity of about 0.4 or 0.8 of ``lambda / (2 T1)`` (either sign) lies on the replica
    bins and is removed with the clutter (blind bands about 0.05 wide each side at 6 dB).
  * The first six or so gates of each pulse hold the receiver's start-up transient, and a target within
    about two bins of a replica has a biased velocity.

Timing of a lane
  ``cf_cmac`` takes one complex term a cycle: four 16 x 16 multipliers in two pipeline stages, the two
  product sums, and two 36-bit accumulators. Each accumulator is loaded by the first term of each sum and
  adds every later term, and its loop holds only that adder and the load multiplexer, so it closes in one
  cycle and consecutive sums run back to back. The lane pipeline is: read address, SRAM read, DOUT
  register, two multiplier stages, accumulate, round and saturate, write. A forward or inverse transform
  is 200 + 320 = 520 terms, so a pass costs about 1,060 cycles with the notch and the pipeline's fill.

In pass 1 F1 takes only the 80 terms at measured slots (two of the five in every sum), since the others
are zero, so pass 1 costs about 980 cycles with the window step. A lane whose results are taken as they
come needs 973 cycles for a gate at one pass and 4,147 at four (unit bench ``tests/unit/run_cf_lane.sh``).
In the chip a gate takes 71 cycles more, 1,044 and 4,218, even with the estimators and the link idle,
because the lane waits for ``ac_est``: it takes a result only when idle and works five cycles on each
(one on the first pulse's), so it takes one every six cycles and the last of the 16 is taken
2 + 14 x 6 - 15 = 71 cycles later. The chip's workload run measures 4,218.

  The sequencer issues no read of an address in the cycle that the same address is written, because the
  two-port macro has no conflict handling; ``lane_sram`` asserts this. A pass's last result must turn into
  the next pass's first SRAM read within 8 cycles: counted from the cycle in which the last read of I2 is
  issued to the cycle in which the first read of the next F1 is issued, the turnaround is at most 8, and
  ``cf_seq`` asserts it.

  The *gate time* runs from the first SRAM read of the gate's window step to the cycle in which its last
  result is handed to the estimators. It must be at most 5,000 cycles at four passes, against the 5,625
  cycles a gate that a 12 ms dwell of 256 gates allows (1,440,000 / 256). Loading the next gate is not
  counted. Each lane reports its largest gate time and its busy cycles in registers (see
  :doc:`interface`), and the testbench's workload run prints the largest as ``FIGURE gate_cycles N``.

Estimators
----------

``ac_est`` takes the unfiltered samples ``x(p)`` from the bus while a gate is loaded into a lane, and
forms ``PU = sum |x(p)|^2`` (40 bits, kept until the gate's result arrives). From the lane's result
``v(p)`` it forms, in 40-bit two's complement:

* ``R0 = sum over p = 0..15 of |v(p)|^2``
* ``R1 = sum over p = 0, 2, ..., 14 of conj(v(p)) v(p+1)`` (lag T1, 8 pairs)
* ``R2 = sum over p = 1, 3, ..., 13 of conj(v(p)) v(p+1)`` (lag T2, 7 pairs)

``mom_calc`` then forms the four moments with these building blocks.

Logarithm
  For an unsigned x, ``L(x) = 0`` if x = 0. Otherwise, with ``e = bit length of x - 1`` and the six bits
  after the leading one ``m = floor(x * 64 / 2^e) - 64``, ``L(x) = 256 e + T[m]`` with
  ``T[m] = floor(256 log2(1 + m/64) + 0.5)``. L is log2 in steps of 1/256.

CORDIC
  For a complex ``(a, b)`` other than zero: ``sh = max(0, bitlen(max(|a|, |b|)) - 20)``, ``x = a >>> sh``,
  ``y = b >>> sh``. If x < 0, then ``x = -x``, ``y = -y`` and ``z = 32768``, else ``z = 0``. For
  i = 0 to 15, from the values before the step: if y >= 0, ``x += y >>> i``, ``y -= x >>> i``,
  ``z += A[i]``, else ``x -= y >>> i``, ``y += x >>> i``, ``z -= A[i]``. The angle is z modulo 65536 as a
  signed 16-bit number (32768 is pi), and the magnitude is ``((x * 19898) >> 15) << sh``. For zero
  both the angle and the magnitude are 0. The arctangent
  table is ``A = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0``.

Moments
  ==================== ======= ============================================================================
  Moment               Format  Value
  ==================== ======= ============================================================================
  POWER                u16     ``L(R0)``
  CLUTTER_RATIO        s16     ``L(PU) - L(R0)``
  WIDTH                u16     ``isqrt((d * 45426) >> 8)`` with ``d = max(0, L(R0) - L(|R1|) - 261)``, 0 if R0 = 0
  VELOCITY             s16     see below
  ==================== ======= ============================================================================

  ``|R1|`` is the CORDIC magnitude and ``isqrt`` the floor of the square root. The 261 in d removes
  the ratio that a pure tone shows between R0's 16 windowed terms and R1's 8 pairs
  (``256 log2(sum w^2 / sum over even p of w(p) w(p+1))``). WIDTH is then about
  ``256 sqrt(ln(R0 / (2.03 |R1|)))``, from which the host forms the spectrum width as
  ``lambda / (2 sqrt(2) pi T1)`` times WIDTH / 256. POWER and CLUTTER_RATIO include the window and the
  halving of the window step. For white noise CLUTTER_RATIO reads about 930 with NOTCH_WIDTH = 1 and 880
  with NOTCH_WIDTH = 0 (the model's mean over 300 gates), and the host removes that offset.

  Velocity is unfolded with the two lags. With the angles ``a1`` of R1 and ``a2`` of R2, the coarse estimate
  is ``c = (a2 - a1)`` wrapped to 16 bits, which is half of ``omega T1``. With ``t = 2c - a1``, ``k`` is 1
  if t > 32768, -1 if t < -32768, and 0 otherwise, and ``VELOCITY = clamp((a1 + 65536 k) >>> 1)`` to
  16 bits. VELOCITY / 32768 is the radial velocity over ``lambda / (2 T1)``, which is twice the short
  interval's Nyquist velocity.

Each gate's moments go to the host as one MOMENT packet (:doc:`interface`), in gate order.

Clocks and resets
-----------------

============ ============ ========= ==================================================================
Clock        Port         Period    Contents
============ ============ ========= ==================================================================
``core_clk`` core_clk (S) 8.333 ns  everything but the two below
``adc_clk``  adc_clk (W)  10 ns     ADC capture registers and the write side of the ADC FIFO
``host_clk`` host_clk (S) 20 ns     host byte paths and the host sides of the two host FIFOs
============ ============ ========= ==================================================================

The clocks are mutually asynchronous. Data crosses only in the three asynchronous FIFOs (``async_fifo``,
Gray pointers), single bits only through ``sync_cell``, and resets only through ``reset_sync``
(asynchronous assertion, synchronous release, bypassed to ``rst_n`` in test mode). A FIFO is reset as a
whole: a reset of either side resets both, and the write side reports full until both sides run.

Reset domains:

=============== ============================================ =========================================
Reset           Source                                       Resets
=============== ============================================ =========================================
core            ``rst_n``                                    every core_clk register, asynchronously
adc             ``rst_n`` or the rx clear                    ADC capture registers and the whole ADC
                                                             FIFO, asynchronously
host            ``rst_n``                                    host_clk registers, asynchronously
rx clear        CTRL.RX_RESET or BIST                        control state of the receiver, framer
                                                             and buffer write side, synchronously
proc clear      CTRL.PROC_RESET or BIST                      control state of the buffer read side,
                                                             scheduler, lanes and estimators,
                                                             synchronously
=============== ============================================ =========================================

Inside ``core_clk`` only the chip reset is asynchronous. The rx and proc resets clear part of a clock
domain whose neighbours keep running, so they are synchronous clears, timed as ordinary data. Had they
been asynchronous, their assertion would reach thousands of registers at an untimed moment, and a
neighbour outside the reset (the buffer's write side behind the framer, the host packet logic behind the
estimators) could sample a half-changed word or go metastable. Recovery and removal checks cover only
the release, so timing analysis would not see it.

Each unit has its own clear register, loaded from the request (the CTRL bit or BIST busy) at the same
edge, so each fanout stays local. While its clear is high a unit's control state (valid bits, state
machines, counters, pointers and sticky bits) takes its reset value at every edge. Data and pipeline
registers, the CIC and CFIR registers and the accumulators are left alone, because the cleared valid
bits qualify them, and the library has no flip-flop with a synchronous reset, so clearing them would
cost a gate each (about 26,000 um2). The clock gates of a cleared unit are enabled while its clear is
high. A request raised at edge e sets the clear at edge e+1, and the unit is in its reset state from
edge e+2.

The ADC FIFO is the exception. Its two sides run on different clocks, so it keeps a combined
asynchronous reset through a ``reset_sync`` on each side, driven from the rx clear register, and the rx
clear is released only once the request has gone and the ADC side has been seen in reset
(``adc_running`` low). The registers that take samples from the FIFO are cleared synchronously in the
same cycle. Wherever a clear enters an asynchronous reset it is blocked in test mode, because it is a
scan register and would otherwise reset scan flip-flops during shift. In test mode the ADC side is
therefore never reset by the rx clear, and an rx clear once set stays set until ``rst_n``.

What each reset does at the ports is specified in :doc:`interface`.

Clock gates (``clock_gate``, on sg13g2_slgcp_1, test enable from ``scan_en``) stop each lane while it is
idle, the estimators between gates and the compensation FIR between its outputs.

Memory BIST
-----------

``mbist`` runs March C- on every port of all the SRAMs at 120 MHz, one macro port at a time in the order
``rgb_sram`` 0 to 7, then lane 0 port A, lane 0 port B, lane 1 port A, and so on. The elements are
``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, with all-zero and all-one words and every
bit enabled. Each read is compared with its expected word two cycles later, at the DOUT register. It
starts on a rising edge of ``bist_start`` or a write of CTRL.BIST_START, holds the rx and proc resets while
it runs, and reports in STATUS. A rising edge is a change from a low level seen after reset, so a pin
held high through reset starts nothing. BIST raises the rx and proc clears at the edge after it starts,
and they take effect at the next. Because a functional access already on its way to a macro cannot be
stopped, BIST first waits two cycles, and a macro's BIST enable pin changes four cycles after BIST
starts, so the last functional access lands before the wrapper's guard cycle. The held resets are
released four cycles after the last BIST enable falls. The macros' BIST clock pins are tied to their functional clock nets, and
the wrappers keep both memory enables low in the cycle before and the cycle after a BIST enable changes.
BIST ends by releasing the held resets, so the first dwell after it starts fresh. A run takes:

=============================== ============
Part                            Cycles
=============================== ============
Start and clears                2
Each buffer SRAM, 512 x 10      5,120 + 12
Each lane port, 256 x 10        2,560 + 12
Total with one lane             46,202
Total with two lanes            51,346
Total with three lanes          56,490
=============================== ============

The 12 cycles added to each port are the idle bus around its enable changes: four after the port's
enable rises, four before it falls and four after. With one lane the run takes 0.385 ms at 120 MHz.

Test
----

There are three scan chains. Chains 0 and 1 hold the core_clk registers, split evenly. Chain 2 holds the
host_clk registers, then a lockup latch (``lockup_latch``), then the adc_clk registers. No chain ends on
a synchronizer's first stage. In test mode (``test_mode`` = 1) every reset synchronizer passes ``rst_n``
straight through, and ``scan_en`` enables every clock gate. The flow replaces flip-flops with scan
flip-flops and stitches the chains in placement order.

Unit interfaces
---------------

All signals are on ``core_clk`` unless stated. Valid/ready pairs transfer on a rising edge where both
are high. Resets are active low. Every core_clk unit takes ``rst_n`` (the core reset) and, in the rx
and proc groups, a synchronous ``clear`` from its own clear register in ``test_ctrl``.

``adc_capture``: ``adc_clk``, ``adc_rst_n``, ``adc_data[13:0]``, ``adc_sync`` in; ``core_clk``,
``core_rst_n``, ``fifo_rst_n`` (the ADC FIFO's read-side reset) and ``clear`` in; ``sample_valid``,
``sample_data[13:0]``, ``sample_sync`` out, at most one sample a cycle with no back-pressure;
``adc_running`` out (the ADC side is out of reset, synchronized to core_clk).

``rx_pulse`` to ``rx_nco``: ``hunting`` (the framer is in HUNT) and ``nco_restart`` (the copy of
NCO_MODE.RESTART), besides the copy of NCO_FREQ.

``rx_pulse`` to ``rgb_ctrl``: ``wr_valid``, ``wr_pulse[3:0]``, ``wr_gate[7:0]``, ``wr_data[31:0]``;
``dwell_done`` (one-cycle pulse) with ``dwell_gates[8:0]``. ``rx_pulse`` to ``cfg_regs``:
``dwell_dropped`` (one-cycle pulse on a dropped started dwell, also at the edge where the rx clear takes
effect on a started dwell or on a completed one still waiting for its last gate).

``rgb_ctrl`` to the lanes (load bus): ``ld_valid``, ``ld_lane[1:0]``, ``ld_pulse[3:0]``, ``ld_data[31:0]``,
``ld_first``, ``ld_last``, ``ld_gate[7:0]``, ``ld_dwell[7:0]``, ``ld_passes[2:0]``, ``ld_notch``; ``ld_ready`` from the addressed lane. ``lane_sched`` gives
``next_lane`` and ``next_free``, and takes ``gate_taken``. ``rgb_ctrl`` to ``cfg_regs``:
``dwell_accepted`` and ``dwell_overrun`` (one-cycle pulses), ``reader_busy``.

``cf_lane``: load port ``ld_valid``, ``ld_pulse``, ``ld_data``, ``ld_first``, ``ld_last``, ``ld_passes``,
``ld_notch``, ``ld_ready``; ``free`` (an input region is free); result port ``out_valid``,
``out_pulse[3:0]``, ``out_data[31:0]``, ``out_last``, ``out_ready``; ``busy``, ``gate_done`` with
``gate_cycles[15:0]``; BIST port ``bist_en_a``, ``bist_en_b``, ``bist_men``, ``bist_wen``, ``bist_ren``,
``bist_addr[7:0]``, ``bist_din[31:0]``, ``bist_dout[31:0]``; ``scan_en``.

``lane_sched`` to ``ac_est``: ``est_valid``, ``est_pulse[3:0]``, ``est_data[31:0]``, ``est_last``,
``est_ready``. ``ac_est`` also watches the load bus (a transfer is ``ld_valid`` and the addressed lane's
``ld_ready``) and keeps, for each lane in load order, the gate's ``PU``, gate and dwell. It hands the
sums to ``mom_calc`` on ``acc_valid``/``acc_ready`` and holds them until ``acc_release``.

``mom_calc`` to ``host_tx``: ``mom_valid``, ``mom_ready``, ``mom_dwell[7:0]``, ``mom_gate[7:0]``,
``mom_power[15:0]``, ``mom_clutter[15:0]``, ``mom_width[15:0]``, ``mom_velocity[15:0]``.

``host_rx`` to ``cfg_regs`` (core side of the host-to-core FIFO): ``cmd_valid``, ``cmd_kind[1:0]``
(0 write, 1 read, 2 a dropped packet), ``cmd_addr[7:0]``, ``cmd_data[31:0]``, ``cmd_ready``.
``cfg_regs`` to ``host_tx``: ``rsp_valid``, ``rsp_addr[7:0]``, ``rsp_data[31:0]``, ``rsp_ready``.

``mbist``: ``start``, ``busy``, ``done``, ``pass``, ``fail_id[3:0]``; a shared BIST bus
``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``, ``bist_din[63:0]`` with one enable per
macro port (``rgb_bist_en[7:0]``, ``lane_bist_en_a[LANES-1:0]``, ``lane_bist_en_b[LANES-1:0]``), and the
DOUT of the enabled port back (``rgb_bist_dout[63:0]``, ``lane_bist_dout[32*LANES-1:0]``).

Derivative photinia-compact
---------------------------

photinia-compact is the same chip with the range-gate buffer on two RM_IHPSG13_1P_2048x64 SRAMs, one a
bank, in place of eight 512x64. Everything seen at the ports is unchanged, and the testbench's twelve
runs give the same moments bit for bit. Its core is ``rtl/compact/photinia_core.v``, which instantiates
``rgb_ctrl_compact`` (with two ``rgb_sram_compact``) as ``buffer`` and ``mbist_compact`` as
``memory_test``. The other units are those of release 1.0, and ``design_compact.json`` lists the files.

Buffer layout
~~~~~~~~~~~~~

Pulse p of gate g lies at address ``{g[7:0], p[1], p[3:2]}`` of the bank's SRAM, in bits 31 to 0 for
even p and 63 to 32 for odd p, and the receiver writes one 32-bit half with the bit mask. Word k of a
gate (address ``{g, k}``) therefore holds two pulses that follow each other on the load bus, which keeps
the load bus order of release 1.0:

====== ======= ======= ======= ======= ======= ======= ======= =======
Word k 0       1       2       3       4       5       6       7
====== ======= ======= ======= ======= ======= ======= ======= =======
Pulses 0, 1    4, 5    8, 9    12, 13  2, 3    6, 7    10, 11  14, 15
====== ======= ======= ======= ======= ======= ======= ======= =======

The reader reads the eight words of a gate in order, one every other cycle, and each word feeds two
pulses to the load bus register. Besides the DOUT register it keeps the word before in a 64-bit side
register, which is loaded from the DOUT register whenever a new word arrives. Word k is read only once
the pulses of word k - 2 have all gone to the load bus, so no word is overwritten while a pulse of it
still waits. With that rule the lane can refuse the load bus at any pulse and for any time, and when it
takes every pulse the bus still carries one pulse a cycle.

Access rule
~~~~~~~~~~~

An access of the 2048x64 takes 9.05 ns at the slow corner, longer than the 8.333 ns clock period. Its
Liberty has no minimum period, so timing analysis cannot see two accesses on consecutive edges. Every
access to a buffer SRAM, on its functional port and on its BIST port, follows these rules:

* the memory enable (``A_MEN``, ``A_BIST_MEN``) is high at one edge only, and every access, read or write,
  is followed by an edge at which it is low,
* the address, write data, bit mask, write enable and read enable are the same at the access edge and
  at the edge after it,
* the DOUT register takes the read data at the second edge after the read and at no other edge. It has
  an enable, because the SRAM's output may still be changing at the first edge.

The rule holds at a bank swap. The last fill write of a bank and the first read of that bank as the new
read bank lie at least two edges apart, so a gate start waits one cycle more when the swap comes right
after a write. Fill writes need no stall of their own, because the framer delivers at most one gate
in 100 ADC samples and never two on consecutive cycles (``rx_pulse`` and ``rgb_ctrl_compact`` assert
it). Each bank keeps its own copy of the write address, data and mask, so a write to the fill bank
never changes the inputs of a read in the other bank. The processing clear blocks reads in the cycle
it is high, so that a read's address holds while the reader resets.

``rgb_sram_compact`` checks the rule at its macro pins with immediate assertions, which print ERROR in
Icarus Verilog when they fail. They cover:

* the memory enable high at two consecutive edges, on either port,
* an address, enable, data or mask change between an access edge and the next edge, on either port.

``constraints/compact_buffer.sdc`` gives the path from each buffer SRAM through ``A_DOUT`` to its DOUT
register two cycles for setup and keeps the hold check at the launch edge. It is read in the func and
bist modes of the derivative.

Reader timing
~~~~~~~~~~~~~

The first word of a gate reaches the DOUT register two edges after its read, one edge later than in
release 1.0, so the first pulse of a gate leaves four cycles after the gate start in place of three. A
gate that its lane takes without a stall occupies the reader for 20 cycles in place of 19. The swap
and overrun decisions, ``dwell_accepted``, ``dwell_overrun`` and ``reader_busy`` follow the same rules
as in release 1.0, and ``reader_busy`` falls with the last pulse of the dwell. The gate time is not
affected, since loading is not part of it, and the workload run gives ``gate_cycles`` 4,218 as before.

Memory BIST
~~~~~~~~~~~

``mbist_compact`` runs March C- first on both buffer SRAMs together and then on port A and port B of
each lane, with the elements, data and guard cycles of release 1.0. On the buffer SRAMs the march takes
one step every other cycle on bank 0's SRAM, and bank 1's SRAM sees the same step one cycle later from
a copy of the bus delayed by a register. Each SRAM is thus accessed every other edge with its own held
address and data, and the two together take one operation a cycle. A buffer read is compared in the
cycle after its DOUT register takes it, and each buffer SRAM has its own compare.

=============================== ============
Part                            Cycles
=============================== ============
Start and clears                2
Buffer SRAMs, 2 x 2048 x 10     40,959 + 12
Lane 0 port A, 256 x 10         2,560 + 12
Lane 0 port B, 256 x 10         2,560 + 12
Total with one lane             46,117
=============================== ============

The 12 cycles added to each part are the idle bus around its enable changes, and the buffer's last
operation needs no idle cycle of its own. The run takes 0.384 ms at 120 MHz, against 46,202 cycles
for release 1.0, and the testbench accepts 46,080 to 50,688. The failing SRAM is reported in
STATUS.BIST_FAIL_ID (:doc:`interface`).
