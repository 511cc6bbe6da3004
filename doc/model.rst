Reference model
===============

The reference model in ``model/`` computes, in integer arithmetic, every value of :doc:`spec` that the
testbench compares: the gate samples of the receiver, the filtered samples of a lane, the lags and the
four moments, and the MOMENT packets of :doc:`interface`. It is plain Python 3 with no packages beyond the
standard library. Only the self-test and ``design_cfir.py`` use numpy.

Modules
-------

================ =====================================================================================
Module           Contents
================ =====================================================================================
``tables``       every constant table of the specification, computed from its formula
``receiver``     NCO, mixer, CIC and compensation FIR, per pulse and on a sample stream with syncs
``framing``      the framer states, dwell done and dropped, and the register copy at PROVISIONAL
``buffer``       the two banks of the range-gate buffer with the real SRAM mapping, and the lane order
``lane``         window, grid substitution, F1, F2, notch, I1 and I2 pass by pass, and the result v(p)
``estimators``   PU, R0, R1, R2, the logarithm, CORDIC, integer square root and the four moments
``packets``      CRC-8, escaping, READ, WRITE, READ_DATA and MOMENT packets, and a receive decoder
``stimulus``     scenario files and the ADC stimulus that the testbench also generates
``gen_cases``    the parameter and expected files of each scenario
``dump``         unit-level vectors for the receiver, the lane and the estimators
``design_cfir``  the least-squares design of the 24 FIR taps
================ =====================================================================================

``python3 model/tables.py`` prints the tables, and the RTL table generator imports the same module.

Test cases
----------

The testbench's scenarios live in ``tests/cases``. The generator turns each ``NAME.scn`` into
``NAME.params.hex`` and ``NAME.expected.hex`` beside it::

    python3 model/gen_cases.py tests/cases/*.scn

Both files begin with a ``//`` line naming the scenario, which ``$readmemh`` skips. The file formats are
part of the testbench contract in :doc:`verification`. The last word of the parameter file
(expected_count) is the number of lines of the expected file between its comments and the end marker,
that is MOMENT lines plus ``EEEE`` lines.

The generator runs the scenario sync by sync. Every pulse is formed by the receiver and written into the
fill bank at its framer index, and every completed dwell swaps the banks and is read back gate by gate
through the same addresses as the hardware. Dwells are numbered from 0, and the numbering restarts after
every interval that carries a processing reset or BIST.

Some outcomes depend on when the testbench applies a flagged event, and the generator handles them as
follows.

* proc_reset or BIST in interval k: the last dwell accepted at or before sync k is written as one
  ``EEEE`` line. So is any earlier dwell that may still be in flight, which is judged with the bounds
  below.
* rx_reset or BIST in interval k: the framer returns to HUNT and that pulse is not used. The next sync
  starts a provisional pulse 0.
* BIST must finish inside its interval, so the generator rejects a BIST interval shorter than 48,000
  samples (a three-lane run takes about 56,400 core cycles, or 47,000 samples).

The model has no timing, so it estimates the processing time with a gate time of 1,250 cycles a pass
(the 5,000-cycle limit at four passes), ``LANES`` lanes (option ``--lanes``, default 2) and 64 cycles of
host link a packet. A dwell may still be in flight until (ceil(G / LANES) + 2) gate times plus G packets
after it was accepted. When two dwells complete less than ceil(G / LANES) gate times apart, the reader may
still be loading the first one and the second may be dropped as an overrun. An exact prediction is then
impossible. The expected file then says so in its header comments and holds one ``EEEE`` line for every
completed dwell, and the generator prints the same note. This is what happens to a scenario with
``t1`` equal to ``t2`` and short intervals, which is how the testbench forces an overrun.

A scenario that breaks the contract's ranges (gates 1 to 256, at most four targets, amplitude, noise,
slots or flags out of range, seed 0) is rejected with its file name and line, and the generator exits
with status 1.

Unit vectors
------------

``python3 model/dump.py [FOLDER]`` writes vectors for unit testbenches, by default into
``/var/cache/photinia/scratch/vectors``. ``--only lane``, ``--only est`` and ``--only rx`` select parts.
The file layouts are given by ``python3 model/dump.py --help``. Every file holds one hex value per line
with ``//`` comment lines, so ``$readmemh`` reads it directly.

======== ============================================================================================
Folder   Contents
======== ============================================================================================
``lane`` 26 gates of 1,010 words each: passes, notch width, x(p), u(p), four pass blocks of the grid
         input and the five stage outputs in region order, and v(p)
``est``  x(p), v(p), PU, the three lags, the logarithms, the CORDIC results and the moments, for the
         lane gates and for extra corner cases
``rx``   ADC samples of single pulses with the sync bit, the CIC outputs, and the gate samples
======== ============================================================================================

Self-test
---------

``python3 model/test_model.py`` runs in under a second and ends with a line ``N passed, N failed``.
It checks the model against references built another way.

================================ ============================================================================
Check                            Reference and limit
================================ ============================================================================
tables, FIR taps                 values printed in the specification, ``design_cfir.design()``
forward transform                numpy FFT over 32, within 1.5 LSB
inverse transform, round trip    numpy, rms error at most 3.5 and 4 LSB, worst 20 LSB
notch                            linear ramps in floating point, floored
CRC-8, packets                   check value 0xF4, the examples of :doc:`interface`, a decode round trip
clutter                          16 equal pulses lose at least 30 dB of R0 after four passes
weather velocity                 full chain from stimulus to moments, within 2% of the unfolded span,
                                 up to 19.5 of the 20 bins
CORDIC                           ``math.atan2``, within 4 LSB for vectors of 2^16 and more, mean below 1
logarithm, square root           ``math.log2`` within the table step, ``math.isqrt``
CIC and FIR                      a literal 35-bit register version of the specification
framer, buffer                   the framing table and the read order on the bus
================================ ============================================================================

What is not modelled
--------------------

The model has no clock. It does not model the FIFOs, the lane pipeline, gate times, busy counters,
back-pressure from the host, the order of READ_DATA against MOMENT packets, registers other than the
processing parameters, or BIST itself. It predicts no overrun. A dwell that the chip would drop as an
overrun is predicted as accepted unless the estimate above marks the scenario as unpredictable. The
receiver forms a pulse from its own samples only, which matches the hardware because every register of the
receiver is cleared at the sync.
