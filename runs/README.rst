Runs
====

One row for each run that decided something. Slack is at the slow corner in mode ``func`` unless
stated; hold is the worst of slow and fast. Area is the standard-cell area without fill, and
utilization counts cells and macros over the core. The records beside this page give the tool's own
lines, the diagnosis and what followed.

=============================== ============ ================ ======== ========= ================ ========== ======================= =======================
Run                             Stage        WNS (ns)         TNS (ns) Hold (ns) Overflow         DRC        Area                    Record
=============================== ============ ================ ======== ========= ================ ========== ======================= =======================
trial synthesis, LANES 1-3      synthesis    n/a              n/a      n/a       n/a              n/a        0.608, 0.725, 0.846 mm2 ``first_synthesis.rst``
first placement, two lanes      placement    -1.950           -224.2   -0.592    18% (estimate)   n/a        0.822 mm2, 62.9%        ``placement_first.rst``
second placement, two lanes     placement    -2.239           -301.0   -0.621    18.6% (estimate) n/a        0.820 mm2, 62.7%        ``placement_first.rst``
first routed chip, one lane     global route -0.044           -0.10    -0.078    0                n/a        0.836 mm2, 58.0%        ``routed_first.rst``
same, detailed route            route        -1.37 (recovery) -5.54    n/a       n/a              0 (router) 0.836 mm2, 58.0%        ``routed_first.rst``
same, sign-off layout and decks GDS          n/a              n/a      n/a       n/a              50 (deck)  n/a                     ``routed_first.rst``
first whole sign-off, 2672 um   sign-off     -0.758           -7.08    +0.042    0                237,064    0.881 mm2, 57.3%        ``signoff_first.rst``
placement and tree trials       placement    +0.052           0        n/a       n/a              n/a        0.682 mm2 logic         ``placement_closure.rst``
trial 2, first run's fixes      sign-off     -0.698           -2.20    n/a       0                1 (deck)   0.899 mm2, 57.8%        ``closure_trials.rst``
trial 3, gates early in tree    route        -0.331 (flow)    -0.36    +0.021    0                0 (router) 0.887 mm2, 57.5%        ``closure_trials.rst``
same, ECO on the routed design  route        +0.124 (flow)    0        n/a       n/a              0 (router) n/a                     ``closure_trials.rst``
whole sign-off, commit 6ea7af7  sign-off     -0.905           -3.016   +0.027    0                2 (deck)   0.887 mm2, 57.5%        ``signoff_second.rst``
whole sign-off, 2696 um, ECO    sign-off     +0.440           0        -0.007    0                5 (deck)   0.892 mm2, 56.3%        ``signoff_third.rst``
corrected ECO, route onward     sign-off     +0.449           0        +0.072    0                1 (deck)   0.892 mm2, 56.3%        ``signoff_fourth.rst``
run B, whole, commit 3d35623    sign-off     +0.449           0        +0.072    0                1 (deck)   0.892 mm2, 56.3%        ``signoff_fifth.rst``
new fill on that chip           DRC          n/a              n/a      n/a       n/a              0 (deck)   n/a                     ``signoff_fifth.rst``
run C, whole, commit c9ae907    sign-off     +0.449           0        +0.072    0                0 (deck)   0.892 mm2, 56.3%        ``signoff_fifth.rst``
run D, rehearsal, fd44d25       sign-off     +0.449           0        +0.072    0                0 (deck)   0.892 mm2, 56.3%        ``release_1_0.rst``
run E, release 1.0, ed83821     sign-off     +0.449           0        +0.072    0                0 (deck)   0.892 mm2, 56.3%        ``release_1_0.rst``
compact trial, 2576 um die      clock tree   +0.105 (place)   0        n/a       n/a              n/a        0.804 mm2, 54.8%        ``compact_first.rst``
compact, 2560 um, 0b80f15       sign-off     +0.740           0        +0.041    0                0 (deck)   0.814 mm2, 56.0%        ``compact_first.rst``
run G, release 1.1, base        sign-off     +0.449           0        +0.072    0                0 (deck)   0.892 mm2, 56.3%        ``release_1_1.rst``
run G, release 1.1, compact     sign-off     +0.740           0        +0.041    0                0 (deck)   0.814 mm2, 56.0%        ``release_1_1.rst``
run H, compact, tapeout cells   sign-off     +0.489           0        +0.080    0                1 short    0.822 mm2, 56.3%        ``compact_tapeout_first.rst``
run I, compact, tie each spare  sign-off     -0.011           -0.011   -0.001    0                0 (deck)   0.828 mm2, 56.4%        ``compact_tapeout_second.rst``
run J, compact, final ECO       sign-off     +0.364           0        +0.058    0                0 (deck)   0.828 mm2, 56.4%        ``compact_tapeout_third.rst``
run K, base, ring 5 um on TM2   sign-off     +0.449           0        +0.072    0                0 (deck)   0.892 mm2, 56.3%        ``ring_spacing.rst``
run K, compact, same            sign-off     +0.364           0        +0.058    0                0 (deck)   0.828 mm2, 56.4%        ``ring_spacing.rst``
=============================== ============ ================ ======== ========= ================ ========== ======================= =======================

Run E is the release run of Release 1.0: SIGNOFF PASS under the release bars, every own check passed
on its files, and its hand-off views read back clean. It rebuilt run C's chip unchanged.
``power_and_clock_trunks.rst`` reads its supply and clock trunk currents class by class.

Run G is the release run of Release 1.1 (commit bd857e5): both builds at SIGNOFF PASS under the
release bars from one ``make signoff``, with every own check passed on each build's files and the
derivative's hand-off views read back clean. Its base rebuilt run E's chip.

Run I is the derivative's second whole run for release 1.2 (commit f63068d): run H's two misses
fixed, SIGNOFF FAIL on a setup miss of 11 ps, a hold miss of 0.6 ps and three pins over their
capacitance, all from the last routes after the post-route ECO.

Run J is the derivative's third whole run for release 1.2 (commit 3ded315), with a last ECO round
timed on the final route: SIGNOFF PASS, 29 passed, with ``--record``; it is no release run.
``compact_tapeout_layout.png`` is its routed chip.

Run K (commit eb5819d) rebuilt both builds with 5 um between the core ring's two nets on TopMetal2,
where they had been 3 um apart against the kit's recommended rule TM2.bR: both at SIGNOFF PASS, 29
passed, with ``--record``, every own check passed, and every recorded figure equal to run E's (base)
and run J's (derivative). It is no release run. ``ring_spacing_base.png`` and
``ring_spacing_compact.png`` are close-ups of its ring.

The compact rows are the derivative ``photinia-compact`` (one 2048x64 buffer SRAM a bank);
``compact_area.rst`` sets its areas, power and slack beside release 1.0's.

``layout.png`` is the routed chip as OpenROAD drew it at the end of run E (``release_1_0.rst``),
reduced with
ImageMagick (``convert final_all.webp.png -resize 560x560 -colors 64 layout.png``). ``placed.png`` is the
first placement, drawn by ``scripts/layout_picture.py``.
