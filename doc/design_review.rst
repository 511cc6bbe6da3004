Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported the faults they could
show. The table keeps each finding with its severity, the fix (or the reason for none) and the test or
run that covers it. Run names are those of the testbench (:doc:`verification`) and of the flow runs
under ``runs/``. The twelve testbench runs passed in the release run (``runs/release_1_0.rst``), and
the model's self-test and the unit benches in ``make ci`` at commit ed83821, so rows covered by those
alone name no run record. The RTL has not changed since the whole sign-off run of commit 6ea7af7, so
the netlist checks of every later sign-off run, the release run included, judge the same RTL.

Plan review
-----------

===== ====================================================== ======== ========================================= ==========================================
Case  Failing case                                           Severity Fix                                       Covered by
===== ====================================================== ======== ========================================= ==========================================
R1    A clutter-only gate is notched to about zero, but a    high     The restore only feeds the next pass. The bench run ``clutter`` (clutter-only and
      restore after every pass hands the unfiltered                   last pass hands its inverse transform at  clutter-plus-weather gates against the
      samples to the estimators, so the clutter ratio                 the measured slots to the estimators.     model, suppression and velocity checks)
      reads 0 dB.
R2    Power averaged over the whole workload run carries     high     The workload run prints ``peak_start_ns`` bench run ``workload`` (busy fraction of
      a fifth to a third of the lanes' peak current, so               and ``peak_end_ns`` around the interval   both lanes asserted over the window);
      the drop and current-density checks pass on a light             in which both lanes run four-pass gates   sign-off ``power`` and ``ir`` over that
      load.                                                           while samples stream; sign-off takes      window, 58.27 mW and a drop of 0.277%
                                                                      power over that window.                   (VDD) and 0.282% (VSS), and
                                                                                                                ``make own-supply-current``, 0.271 of the
                                                                                                                limit (``runs/signoff_fifth.rst``)
R3    BIST started by the host in mid-traffic raises the     high     BIST holds the rx and proc resets, the    bench run ``bist``; ``make own-bist`` on
      macros' BIST enables during functional accesses,                wrappers block access a cycle either side the final netlist passed in
      and the pipeline carries on from rewritten memories.            of an enable change, BIST ends with a     ``runs/signoff_second.rst`` and
                                                                      processing reset, and BIST clocks are     ``runs/signoff_third.rst`` and
                                                                      tied to the functional clock nets.        ``runs/signoff_fifth.rst``
R4    Dwell framing by counting syncs goes wrong after a     high     ``rx_pulse`` measures each interval       bench run ``framing`` (start on T2,
      reset or a sync fault, and rx_reset mid-dwell mixes             against T1 and T2 with a tolerance,       missing sync, extra sync, rx_reset
      old and new pulses.                                             starts a dwell only on a T1 interval and  mid-dwell)
                                                                      drops the dwell on a bad interval or
                                                                      rx_reset.
R5    The die sized from the synthesised area lands at 60    high     The die was sized first from the          ``scripts/check_floorplan.tcl`` on the
      to 61% utilization after scan, the tree and repair.             projected final area (0.68 mm2 of cells,  placed run in ``make ci`` (commit c9ae907,
                                                                      2.64 mm die), then from the routed cells, passed); ``make own-utilization`` on the
                                                                      to 2,672 um after the first routed run    routed chip, 56.3%
                                                                      and to 2,696 um after the whole sign-off  (``runs/signoff_fifth.rst``)
                                                                      run of commit 6ea7af7 (0.887 mm2).
R6    ``gate_cycles`` counted from a prefetched gate's first medium   The gate time runs from the gate's first  bench run ``workload`` (``FIGURE
      read includes its wait behind the current gate.                 window-step read to its last result       gate_cycles`` against the locked 5,000)
                                                                      handed on; loading is not counted.
R7    One 36-bit accumulate adder takes half a complex term  medium   ``cf_cmac`` has four multipliers, the     ``runs/placement_closure.rst``
      a cycle and doubles the gate time.                              product sums in the multiplier pipeline,  (``im_acc[35]`` +4.24 ns unplaced, placed
                                                                      and two one-cycle accumulators.           WNS +0.052 ns over all paths); sign-off
                                                                                                                setup at the slow corner, +0.449 ns
                                                                                                                (``runs/signoff_fifth.rst``);
                                                                                                                ``gate_cycles``
R8    A framing-free host link parses out of phase after a   medium   Start byte with escaping, type, length    bench run ``host_errors``
      host reset mid-packet, and data can be taken as                 and CRC-8; malformed packets dropped and
      addresses.                                                      counted; whole packets only into the
                                                                      chip to host FIFO.
R9    The locked ``cells = 64000`` lets the netlist reach    medium   None to the lock: it is a ceiling. The    ``runs/first_synthesis.rst`` (41,164 logic
      96,000 logic cells.                                             planned size is held by LANES and the     cells at one lane); 44,956 cells in
                                                                      die-area goal.                            synthesis and sign-off ``size`` passed
                                                                                                                (``runs/signoff_second.rst``)
R10   The plan's table picks one lane at its own figures.    medium   LANES is set by cell plus macro area      ``runs/first_synthesis.rst``, with the
                                                                      against 32,000 cells plus 10 SRAMs.       arithmetic
R11   Both lanes east of the spine make a region three times medium   One lane and its SRAM on each side of the placement picture and congestion estimate
      the core's mean density.                                        spine.                                    of the two-lane placement
                                                                                                                (``runs/placement_first.rst``); global
                                                                                                                route overflow 0 in every routed run
                                                                                                                (``runs/README.rst``)
R12   The pass turnaround is 8 cycles once the write to read low      No stage may be added to that loop.       immediate assertions in ``cf_seq``
      separation is counted, not 7.                                                                             (turnaround at most 8) and ``lane_sram``
                                                                                                                (no same-address read and write), active
                                                                                                                in every bench run
===== ====================================================== ======== ========================================= ==========================================

The plan's review found no fault in the pad count and geometry, the spine's routing tracks, the SRAM read
path, the ADC and host port budgets or the clock trunk current. The routed runs have measured them
since. LVS matches all 24 items, pads and SRAMs included, global routing has no overflow, setup and
hold are met at sign-off in every mode and corner, and the clock trunks carry 0.049 of the DC limit
(``runs/signoff_fifth.rst``). The ADC capture registers are clocked 1.025 ns after the pad at the slow
corner. The plan had allowed about 0.85 ns, taking the pad delay and the hold time as zero. With the
pad's 0.19 ns and the register's negative hold time the ADC window allows 1.39 ns, which the own check
``own-clock-insertion`` now judges (``doc/own_checks.rst``), and sign-off's hold slack on ``adc_data`` is
+0.507 ns at slow.

Specification review
--------------------

The specification was then reviewed the same way, by a reviewer given the requirements, the plan and the
specification, and worked through with the reference model. Each fix below is in the specification and
the model. Rows without a fix are open and are listed in the README.

===== ====================================================== ======== ========================================= ==========================================
Case  Failing case                                           Severity Fix                                       Covered by
===== ====================================================== ======== ========================================= ==========================================
S1    After pass 1 the grid is exactly zero at all 24        high     None yet. The requirements define the     ``model/test_model.py`` reproduces it
      unmeasured slots, because every replica is notched              filter this way. A replica-aware clutter  (passes 1 and 4 differ by rounding only);
      alike and the notch then commutes with the stagger              estimate is the fix and changes the       listed as open in the README
      pattern. Passes 2 to 4 repeat pass 1 to within 14 LSB.          requirements, so it is raised with the
                                                                      customer. The lane runs and times every
                                                                      pass as specified.
S2    Weather at 0.4 and 0.8 of ``lambda / (2 T1)`` lies on  medium   Stated in the specification as blind      bench run ``clutter`` keeps its weather
      the replica bins and is cut by 96 dB with the clutter.          bands. It goes with S1.                   velocities outside the bands
S3    WIDTH reads 215 for a pure tone (5 m/s at X band),     high     d subtracts 261, the tone's ratio of R0's bench run ``clutter`` (moments against
      because R0 sums 16 terms and R1 only 8 pairs.                   16 windowed terms to R1's 8 pairs.        the model)
S4    SPEC held the DFT over 32 and I2 scaled by 3.2: a      high     Shifts 15, 16, 16, 14 (SPEC holds the DFT ``model/test_model.py`` (round trip within
      round trip missed u by 3.2 LSB rms and weak echoes              over 8) and a rounded window step. Round  1.2 LSB rms); bench runs against the model
      lost their velocity.                                            trip 1 LSB rms, no stage saturates.
S5    Flooring in the mixer and after the CIC adds about     medium   Both round half up.                       ``model/test_model.py`` (receiver against a
      -0.9 LSB of DC to each gate part, so noise-only gates                                                     literal reading); bench runs against the
      show clutter.                                                                                             model
S6    "The T1 test is made first" makes T1 = T2 drop every   medium   The two tests are independent.            bench run ``overrun`` (T1 = T2)
      dwell at PULSE 1.
S7    ``7D`` followed by ``7E``: the escape rule and the     medium   A 0x7E always starts a new packet; the    bench run ``host_errors``
      truncation rule disagree, and the next READ may be              cut packet counts once.
      lost.
S8    A functional access already on its way to a macro      medium   The first BIST enable rises four cycles   bench run ``bist``
      when BIST starts lands in the cycle before the BIST             after the resets take effect, and the
      enable changes.                                                 resets are released four cycles after
                                                                      the last enable falls.
S9    The shift-mode output budget was written as 28 ns      medium   12 ns clock-to-out into 10 pF, which is   sign-off ``sdc`` and ``slack`` in mode
      clock-to-out, which is the output delay.                        an output delay of 28 ns at 40 ns.        ``shift``, setup +1.714 ns at slow
                                                                                                                (``runs/signoff_fifth.rst``)
S10   A READ after a WRITE of an RW0 or W1C register does    low      The READ returns the value after the      bench run ``registers``
      not return the written value.                                   write.
S11   The CORDIC of zero gives 18,182, so an empty gate      low      Zero has angle and magnitude 0.           ``model/test_model.py``; bench runs
      reads VELOCITY 9,091.
S12   The white-noise CLUTTER_RATIO offset was wrong by up   low      The offset is given for each NOTCH_WIDTH  bench run ``clutter``
      to 0.74 dB.                                                     from the model.
S13   Same-cycle meetings (rx reset at the last sync of a    low      Each is stated, with the order free.      none beyond the stated freedom
      dwell, a dwell completing as PROC_RESET ends, a
      register write in the copy cycle) had no outcome.
S14   DWELLS and the gate-time registers did not say how     low      DWELLS wraps and LANEn_GATE_MAX           bench run ``registers``
      they end.                                                       saturates. The gate time keeps the plan's
                                                                      definition, waits included.
S15   ``bist_start`` held high through ``rst_n`` looks like  low      An edge is a change from a low level seen bench run ``bist``
      a rising edge after every reset.                                after reset.
S16   Gate g is centred on sample 100 g - 239.5, so gates    low      The offset is stated for the host.        none (a documented property)
      0 to 2 lie before range zero.
===== ====================================================== ======== ========================================= ==========================================

Lane count review
-----------------

The first synthesis set ``LANES`` to 1 instead of the planned 2, which changes the number of SRAMs, the
peak load and the floorplan. A reviewer with no part in the change worked it through against the
requirements. The rule was found applied correctly (one lane is nearest whichever lane count's mean cell
area sets the target), the requirements accept one to three lanes, one lane keeps up with a 12 ms dwell
of 256 gates with about 25% to spare, and the lane SRAM east of the spine gives the better density
balance.

===== ====================================================== ======== ========================================= ==========================================
Case  Failing case                                           Severity Fix                                       Covered by
===== ====================================================== ======== ========================================= ==========================================
L1    Pass 1 runs 80 forward terms, not 200, so the lane's   medium   The specification gives the pass costs    bench run ``workload`` (``FIGURE
      4,147 cycles were below the bench's four-pass floor             and the measured gate times (4,147 alone, gate_cycles``)
      of 4,160, and the spec quoted 4,400.                            4,218 at chip level).
L2    The BIST length, the SRAM count, the verification      medium   Updated to one lane with the measured     bench runs ``bist``, ``workload``,
      page, the floorplan page and the case generator's               figures; the generator defaults to one    ``registers``
      default still described two lanes.                              lane.
L3    With one lane the placed design is about 56% in the    low      The first routed run gave 58.0%, so the   ``make own-utilization`` on the routed
      1,920 um core of the 2,640 um die, and 58 to 60% once           die grew to 2,672 um, and to 2,696 um     chip, 56.3% (``runs/signoff_third.rst``,
      routed.                                                         after the whole sign-off run of commit    ``runs/signoff_fifth.rst``)
                                                                      6ea7af7 (57.5%). The core is now 360 to
                                                                      2336 um, with rows of 1975.68 x
                                                                      1969.38 um.
L4    ``flow/macro_place.tcl`` stops on three lanes, and its low      The reason is corrected. The floorplan    ``make check-floorplan`` in ``make ci``
      comment gave a wrong reason for the east placement.             script serves one or two lanes, and a     (commit c9ae907, passed)
                                                                      third lane needs a floorplan of its own.
L5    The interface did not say what lane 1's registers read low      Absent lanes' rows stay valid and read 0. bench run ``registers``
      with one lane.
L6    The sizing record mis-summed the plan's estimate and   low      Corrected, with the commit named.         ``runs/first_synthesis.rst``
      did not name the RTL it synthesised.
===== ====================================================== ======== ========================================= ==========================================

Two rows of the plan review read differently with one lane. R2's peak load is the single lane at four
passes while samples stream, which the workload run marks, and R11's two lanes on either side of the
spine become one lane east of it, on the data's way to the estimators.

Second plan review
------------------

Three cases were raised against the plan from reading it and the requirements. Each was run as a
directed test on the design as it stood.

===== ====================================================== ======== ========================================= ==========================================
Case  Failing case                                           Outcome  Fix                                       Covered by
===== ====================================================== ======== ========================================= ==========================================
Q1    PROC_RESET in mid-fill lets a dwell of old and new     held     None needed: the fill side and the bank   bench run ``resets`` (case
      pulses through, because the buffer restarts on bank    for the  pointer are outside the processing        ``proc_reset_fill``, fails on a design
      0 while the framer carries on.                         plan     reset, so the dwell in flight completes   that resets the bank pointer)
                                                                      in one bank and is accepted whole.
Q2    The effect of ``adc_sync`` on the decimators and the   fixed    Decimators restart at every sync (as      bench run ``clutter`` (cases
      NCO was open. A phase restarted at every sync turns             specified). The NCO phase now runs on     ``sync_offset``, ``sync_restart``,
      fixed clutter from pulse to pulse when an interval              across syncs, and NCO_MODE.RESTART keeps  ``nco_write``);
      holds a fractional number of IF cycles, so it leaves            the restart for transmitters that restart ``test_nco_phase_continuity`` in
      the notch.                                                      their IF.                                 ``model/test_model.py``; unit bench
                                                                                                                ``rx_chain``
Q3    Asynchronous rx and proc resets clear part of          fixed    Synchronous clears within core_clk, one   ``make own-reset-domains``, passed on the
      core_clk at an untimed moment while neighbours run,             register per unit, control state only.    netlist of ``runs/signoff_third.rst`` and
      and timing analysis does not see the assertion.                 The ADC FIFO keeps its combined           ``runs/signoff_fifth.rst``;
                                                                      asynchronous reset.
                                                                                                                bench runs ``resets`` and
                                                                                                                ``reset_timing``; sign-off ``slack``
                                                                                                                (clear paths timed as data), met in
                                                                                                                ``runs/signoff_fifth.rst``
===== ====================================================== ======== ========================================= ==========================================

The answers to Q1 to Q3 changed the reset scheme and the NCO, so a reviewer with no part in them worked
them through before the RTL changed, cycle by cycle where it mattered. The findings and what became of
them:

===== ====================================================== ======== ========================================= ==========================================
Case  Finding                                                Severity Resolution                                Covered by
===== ====================================================== ======== ========================================= ==========================================
C1    Q1's claim cannot happen: the bank pointer has only    none     None.                                     bench run ``resets``
      the chip reset.
C2    A dwell completing in the cycle the processing clear   high     The reader counts as busy while the       unit bench ``rgb_ctrl`` (fails without
      rises would swap banks and count as accepted, then be           clear is high, so the dwell is an         the term); bench run ``reset_timing``
      abandoned unread.                                               overrun. Stated in the interface.         checks legal outcomes only
C3    Q1's test could pass on a design resetting the bank    medium   The test hits while bank 1 fills and      bench run ``resets``
      pointer.                                                        releases before the dwell completes.
C4    With 59,999-sample intervals a restarting NCO turns    high     Continuous NCO.                           bench run ``clutter``
      clutter by 90 degrees a T1 interval.
C5    A continuous NCO is wrong for a transmitter that       high     NCO_MODE.RESTART, copied with NCO_FREQ.   bench run ``clutter`` (case
      restarts its IF at every trigger.                                                                         ``sync_restart``); model test
C6    The step into a sync sample was ambiguous when the     medium   ``phase(k) = phase(k-1) + F(k-1)``.       bench run ``clutter`` (case
      NCO_FREQ copy changes.                                                                                    ``nco_write``)
C7    After an rx reset the model's NCO must restart while   medium   The model keeps the NCO and the carrier   bench runs ``resets``, ``bist``
      the stimulus carrier runs on.                                   apart, and counts samples directly.
C8    The asynchronous resets could tear a buffer write or   high     Synchronous clears.                       ``make own-reset-domains``, passed on the
      a MOMENT packet.                                                                                          netlist of ``runs/signoff_third.rst`` and
                                                                                                                ``runs/signoff_fifth.rst``
C9    A synchronous clear of the ADC FIFO's read side        medium   The whole FIFO keeps its combined         bench run ``reset_timing`` (a
      against an asynchronous write side is ordered by an             asynchronous reset; the rx clear waits    one-cycle RX_RESET); not shown by a
      untimed path.                                                   for the ADC side to be in reset.          zero-delay simulation, see below
C10   RX_ACTIVE following the clear alone reads 1 while      medium   RX_ACTIVE is ``~rx_clear & adc_running``. bench run ``reset_timing``; the port
      syncs are still discarded.                                                                                cannot reach the window, see below
C11   The drop count in the register file could count one    high     The drop is decided in ``rx_pulse`` at    bench run ``reset_timing`` (RX_RESET
      dwell twice or lose a completed dwell waiting for its           the edge its clear takes effect, once.    swept around 40 syncs)
      last gate.
C12   The clear would reset scan flip-flops in shift.        high     Blocked by ``test_mode`` where it enters  ``make own-scan`` on the final netlist,
                                                                      an asynchronous reset.                    passed (``runs/signoff_fifth.rst``);
                                                                                                                bench run ``registers``
C13   Clearing every register costs about 26,000 um2 and a   medium   Control state only; no gate in the        trial synthesis (+0.08% logic area);
      gate in the accumulator loop.                                   accumulator loop.                         cone query of ``cf_cmac``
C14   The clear fanout must be timed.                        low      One register per unit, no exception.      sign-off ``slack``, every setup and hold
                                                                                                                item met (``runs/signoff_fifth.rst``)
C15   The resets no longer take effect in the cycle BIST     low      BIST waits two cycles more before the     bench run ``bist``; unit bench
      starts.                                                         first enable; timing restated.            ``mbist``
===== ====================================================== ======== ========================================= ==========================================

Three of the review's mutants survive the bench: without the clear term in the reader, the overrun
window moves by one cycle, which the ports cannot see; releasing the rx clear without waiting for the
ADC side is a race of untimed reset paths, which a zero-delay simulation does not show; and RX_ACTIVE
from the clear alone is wrong for about 95 ns, less than the bench's fastest STATUS read and sync. The
first is caught by the ``rgb_ctrl`` unit bench. The other two rest on the RTL as written and are not
covered by any test.

Derivative review
-----------------

The plan for ``photinia-compact``, the same chip with one 2048x64 buffer SRAM a bank and a smaller die,
was reviewed before its RTL was written, with these findings:

===== ====================================================== ======== ========================================= ==========================================
Case  Failing case                                           Severity Fix                                       Covered by
===== ====================================================== ======== ========================================= ==========================================
D1    With ``A_MEN`` held through both cycles of a           high     ``A_MEN`` is high for one edge only,      unit bench ``rgb_compact``: the
      two-cycle read, a second access starts 8.33 ns into             every access is followed by an idle       assertion fires on five illegal accesses
      a 9.05 ns one. The same happens at a bank swap and in           edge, and address and data are held.      and is quiet through fill, swaps, reads
      BIST. Neither timing (no minimum period on the clock            The wrapper asserts the rule.             and BIST; the two-cycle path in
      pin) nor the bench (the model updates DOUT at once)                                                       ``compact_buffer.sdc`` (func, bist)
      sees it.
D2    March C- with two-cycle accesses takes 61,440 to       high     The two buffer macros are tested          bench runs ``bist`` and ``bist_offsets``
      81,920 cycles on the buffer, above the bench's bound            interleaved, one operation a cycle        on the derivative (46,117 cycles); unit
      of 50,688.                                                      alternating between them. Each macro      bench ``mbist_compact`` (fail ids 0 and
                                                                      keeps its own compare and fail id.        1); ``make own-bist VARIANT=compact``
D3    The 1024x64's read data at 7.70 ns with the derate     high     The 1024x64 is not used.                  the read path's slack after the clock
      leaves about 0.07 ns before clock skew, so a trial                                                        tree, in ``runs/compact_first.rst``
      with ideal clocks would pass a design that fails
      after the tree.
D4    Decap in every free site before routing leaves the     medium   Release 1.1: no decap. From release 1.2   the derivative's DRC (main and extra
      post-route ECO no room, and the kit's decap cells               the derivative's decap goes in after      rules), antenna and timing in run H;
      break M1.b next to routed Metal1.                               global routing, before detailed routing,  the ECO's legalizer displacement in its
                                                                      fixed, with 4 free sites kept at each     route log
                                                                      end of every gap for the ECO.
D5    Making the buffer organisation a parameter of 1.0's    high     1.0's module files, constraints and       a clean ``make signoff`` whose base build
      modules changes its netlist, so plain ``make                    scripts stay byte for byte. The           equals run E's netlist and DEF and whose
      signoff`` fails the record check, and the derivative            derivative has its own modules, file      derivative build gives SIGNOFF PASS
      is left outside the run that signs the chip off.                list and configuration, and ``make
                                                                      signoff`` signs off both.
===== ====================================================== ======== ========================================= ==========================================

D5's run is release 1.1's run G (``runs/release_1_1.rst``): one clean ``make signoff`` gave SIGNOFF PASS
for both builds, and the base's netlist and DEF are byte for byte those of a rebuild of run E's commit.

The RTL of the derivative was then reviewed by working concrete cases through it, by hand and in
scratch simulations: the swap in the cycle of the last fill write and one to three cycles after it, a
processing clear while a read is in flight, load-bus backpressure at every beat, an rx clear during a
fill write, BIST started with a gate read in flight, the guard edges on both buffer macros and the lane
ports, stuck bits on each buffer macro, the hold side of the two-cycle path and scan and reset. A
scratch bench that ran release 1.0's reader beside the derivative's on the same writes and random
lane readiness gave the same load-bus sequence in five seeds. One fault was found:

===== ====================================================== ======== ========================================= ==========================================
Case  Failing case                                           Severity Fix                                       Covered by
===== ====================================================== ======== ========================================= ==========================================
CR1   The two-cycle constraint named the DOUT registers with high     The register pattern is written without   the derivative's flow logs and sign-off
      escaped brackets, which OpenROAD's database does not            escapes, which matches 64 registers a     ``sdc`` (no name that matches nothing);
      match, so no exception was set and placement timed              bank in the database and in a netlist     ``make ci-flow VARIANT=compact`` fails
      the read path as one cycle (-1.905 ns on 128                    read by STA.                              on STA-0349
      endpoints).
===== ====================================================== ======== ========================================= ==========================================

The unit bench of the derivative's BIST found that its compare treats an unknown read word as a pass,
because an unknown mismatch is not taken as a failure. This matters in simulation only, where a model
that drives X could hide a fault, and the unit bench drives a wrong constant instead. The same compare
is in release 1.0's ``mbist``. It is listed here and not changed.

Tapeout readiness review
------------------------

The plan to take ``photinia-compact`` to masks (its own ID, spare cells, decap and the kit's whole DRC
deck) was reviewed before it was built, with these findings:

===== ====================================================== ======== ========================================= ==========================================
Case  Failing case                                           Severity Fix                                       Covered by
===== ====================================================== ======== ========================================= ==========================================
E1    The extra DRC rules run from a configuration that      high     ``signoff/photinia_drc.toml`` and         ``make drc-extra`` on run H's GDS and on
      includes the build's own would pass with the note               ``signoff/photinia_compact_drc.toml``     release 1.0's GDS: the report lists the
      "the kit's extra rules were not run", since sign-off            include only the locked limits and set    extra deck's rules and has no "not run"
      never runs them in a ``--release`` of over 10,000               no ``extra_rules``. ``make drc-extra``    note; the derivative has no marker
      cells and an including file cannot turn them back on.           runs them with ``--only drc``, never
                                                                      ``--release``, in its own folder.
E2    A spare flip-flop with its clock tied fails the        medium   Spares are made after stitching under     ``make own-bad`` (a tied-clock flop
      reset-domain check, CI's setup check, the floorplan             the prefix ``spare_``. The checks read    outside the prefix fails each changed
      check or the scan check, and 50 clusters over the               the cluster list, check every cluster's   check); ``make ci`` and the own checks
      rows give a pitch of about 212 um, over the 200 um              cells, masters and tied inputs, and       of run H passing with 86 clusters; the
      rule.                                                           still fail on any other unclocked         spare distance figure in
                                                                      register. 86 clusters on a 170 um grid.   ``doc/floorplan.rst``
E3    The BIST simulation of the final netlist stops unless  medium   The simulation takes the build's ID as    ``make own-bist VARIANT=compact`` on run
      ID reads 0x52535001, so with the derivative's ID the            it takes the fail id. The shared          H's netlist, and failing with
      BIST deliverable is lost, and the register file's               register file keeps 0x52535001 as its     ``OWN_BIST_ID=52535001``; the unit
      unit bench expects 0x52535001 too.                              default, which the derivative's core      benches unchanged
                                                                      overrides.
E4    The release run compares the derivative with its       medium   A first whole run with ``--record`` and   the release record giving each run's
      recorded figures within 2%, and the spares alone add            the extra-rule DRC beside it, the         start and end
      about 12,000 um2, so a recording run comes first; and           touched own checks tried early on the
      the runs do not fit one session with room for a rerun.          placed files; the release run early in
                                                                      a session of its own, with CI and the
                                                                      release GDS's extra-rule DRC beside it.
===== ====================================================== ======== ========================================= ==========================================

The change as built (the ID ties, spare clusters, decap, own checks, stand-alone DRC and the CI change)
was then reviewed by working cases through it, some by hand and some in scratch runs on run H's placed
and globally routed databases and on run G's. Nothing of high severity was found:

===== ====================================================== ======== ========================================= ==========================================
Case  Failing case                                           Severity Fix                                       Covered by
===== ====================================================== ======== ========================================= ==========================================
R1    CI checked the floorplan and ran sign-off's early      medium   ``make ci-compact`` runs the early        ``make ci`` at 1c2f036: the derivative's
      checks on the base alone, so the derivative's spares            checks and the floorplan check on the     log ends "ci-compact: passed"
      met the floorplan check only in its small bad cases.            derivative's legalized placement.
R2    A spare flip-flop used after masks is a plain          medium   Open. A scan flop (SE and SD tied) as     not covered
      ``sg13g2_dfrbp_1``, so it cannot join a scan chain,             the spare, and a "used" column in the
      and the own checks take any spare input off its tie             cluster list, would need a new run.
      net as a fault, with no way to declare a spare used.
R3    A spare flip-flop's clock cannot come from the         medium   Open. The recipe for a metal fix (a leaf  not covered
      nearest tree leaf within the fanout limit of 8: 521             with a free slot, or the cluster's BUF4
      of 747 leaves in run H's tree already drive 8 sinks,            as a new leaf) is to be written with the
      and a leaf with room is a median 74 um away.                    first such fix.
R4    The spare checks look at inputs only, so a spare whose low      Fixed: the reset-domain, floorplan and CI make own-bad: the three *-spare-used cases
      output drives logic while still tied passes.                    setup checks also fail on a spare output  fail on "spare_01_nand2_0 ... drives"
                                                                      that anything reads.
R5    The decap is sized at the typical corner (35.4 fF a    low      Kept at typical, where the peak window's  ``flow/decap.tcl``'s figure in run H's
      ``sg13g2_decap_8``). At slow and 125 C a cell gives             switched capacitance is measured: 4.0     route log; the slow figure in
      33.8 fF, so the 1,140 pF is 1,088 pF there, 3.8                 times at typical, 3.8 times at slow.      ``doc/floorplan.rst``
      times the switched capacitance.
R6    The hot units are matched by instance name, and the    low      Open. Gaps by a density map of each hot   not covered
      flattened netlist names its registers and few gates,            unit, or by each instance's power in the
      so the first 340 pF sit next to the hot units'                  last run, would follow the current more
      registers rather than their logic.                              closely.
R7    A commit message said that the power figure leaves     low      Corrected: sign-off's power reads the     run H's ``power/instances.tsv``
      the decap out; sign-off's power reads the database,             database. ``doc/floorplan.rst`` lists
      which holds it. ``doc/floorplan.rst`` had no                    the clusters and the decap derivation.
      clusters or decap derivation.
R8    The ECO has no fallback if a cell finds no room next   low      Open. A replay of run G's ECO (407        not covered by a forced failure
      to fixed decap: its legalizer would stop the stage.             resizes, 59 new cells) with and without
                                                                      decap moved cells at most 17.6 um in
                                                                      both.
R9    22 of the 86 clusters have fewer than 50 logic cells   low      Open. Clusters could be dropped by the    ``make own-spare-reach VARIANT=compact``
      within 100 um, five none, and cluster cells move up             placed density and fixed after their      (every type within 200 um)
      to 51.8 um from their centre in later legalizations.            first legalization.
R10   A metal fix cannot add an antenna diode, and a 100 to  low      Open. One antenna diode a cluster, or     not covered
      200 um route to a spare gate can pass the cumulative            jumpers in the fix, would cover it.
      antenna ratio.
R11   About 91,400 um2 of thin gate oxide in decap sits at   low      Open. The kit gives no oxide breakdown    not covered
      full supply for the part's life; a breakdown shorts             figure for this area.
      the supplies.
R12   The base core leaves the register file's new           low      Kept: connecting it changed the base's    the base's netlist and DEF byte compare
      ``id_revision`` input open (lint only), and                     netlist. The declaration merge keeps the  of the release run
      ``cfg_regs.v`` merged two register declarations to              synthesis source lines of release 1.0.
      keep its later lines where they were.
R13   The metal-revision procedure was not written down,     low      ``doc/floorplan.rst`` gives the steps     ``scripts/id_revision_report.py`` on run
      and after a swap the RTL ties and the bench's                   and the shapes of each bit from the       H's routed DEF
      expected ID must change with it.                                routed DEF.
R14   Run H's sign-off: five spare tie nets, each one tie-   high     A tie-low for each spare cell, beside it  sign-off's parasitics check on run I: 3 of
      low for 21 inputs over three rows, read in two parts            (flow/place_compact.tcl). A test          3 passed
      by the extraction, each at a point where four wire              extraction of run H's routed database
      segments meet; LVS found them whole.                            with only the 86 tie nets routed gave the
                                                                      same five nets in two parts.
R15   Run H's sign-off: one Metal5 short of a signal net     high     flow/route_repair.tcl after the ECO: the  the stage replayed on run H's routed
      against the SRAM grid's VSS at a macro's top edge,              named nets' guides grow by a routing      database: no violation left
      left by the router over 60 iterations; its guide kept           cell, and they and their neighbours are   (runs/compact_tapeout_first.rst); run I's
      it in the routing-cell row of the macro's edge and the          routed again.                             routing and LVS passed, with the stage
      grid's top strap.                                                                                         idle
R16   Run I's sign-off: setup -0.011 ns, hold -0.0006 ns and high     Fixed: flow/final_eco.tcl, before the     the stage replayed on run I's routed
      three long-wire buffers over 300 fF, from routes made           fillers, extracts the final route as      database: its first extraction gave
      after the post-route ECO had timed the design.                  sign-off does, repairs, legalizes only    sign-off's three misses; one round met
                                                                      new and resized cells and routes again    every target; sign-off's timing, routing,
                                                                      only the nets whose pins changed or       antenna, LVS and DRC on the replay's GDS
                                                                      moved, until the targets hold.            (``runs/compact_tapeout_third.rst``);
                                                                                                                run J
===== ====================================================== ======== ========================================= ==========================================

Cases that came out right in the review's scratch runs: all eight ID ties kept, fixed and in pairs,
each bit with one load within 20 um; all 1,032 spare cells with supplies joined and no spare clock on
anything but its tie after the tree; the spares' tie nets, although of fanout 22, not reported since
they are constant; sign-off's early checks on the derivative's placement clean; decap never nearer
than 4 sites to a logic cell; the stand-alone DRC on release 1.0's GDS running 863 rules, the extra
ones included, with no "not run" note; and an upsizing of every cell in a 50 x 50 um window of the
moment calculator with 40 buffers legalizing with at most 26.9 um of movement with decap against 25.9
without. The metal-only swap of a revision bit and the density of Metal1 with decap were reasoned
through and not run.
