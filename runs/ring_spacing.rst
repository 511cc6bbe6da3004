Run K: both builds with 5 um between the core ring's nets on TopMetal2
=====================================================================

The core ring is 12 um wide per net on TopMetal1 (vertical sides) and TopMetal2 (horizontal sides).
Up to commit 779d236 its two nets were 3 um apart on both layers, so on the south and north sides two
TopMetal2 lines 12 um wide ran 3 um apart along 2,011.68 um (base) and 1,875.84 um (derivative). The
kit's recommended rule TM2.bR asks for 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel
run of more than 50.0 um, so each build broke it twice, at (1347.84, 343.38) and (1347.84, 2351.76) on
the base and at (1279.92, 343.38) and (1279.92, 2219.46) on the derivative. Sign-off's DRC, which runs
the kit's deck with its recommended rules on, gave no marker, and neither did the kit's whole deck from
``make drc-extra`` on the GDS of runs H and I.

Cause of the missing marker
---------------------------

The deck derives the wide parts of TopMetal2 by opening the layer by 2.5 um and measures the space from
the layer to them with KLayout's ``sep`` and shielding on. Where both lines are wide, each line's edge
coincides with the edge of its own wide part, and the two hide the gap. A scratch KLayout script with the
deck's expressions gives no marker for two TopMetal2 lines 12 um wide, 3 um apart over 100 um, and one
with shielding off (``transparent``) gives the two edge pairs. The deck's M1.e, M1.f, Mn.e and Mn.f
use the same measurement: two Metal2 lines 0.5 um wide and 0.22 um apart give no Mn.e marker, while a
line 0.5 um wide beside one 0.2 um wide does (``tests/cases/own/wide_spacing_bad.gds``).

Changes
-------

* Commit eb5819d: ``flow/pdn.tcl`` and ``flow/pdn_compact.tcl`` build the ring with spacings 3.0 um on
  TopMetal1 and 5.0 um on TopMetal2. On the new floorplans the outer net's south side lies at y 327.88
  to 339.88 um and the inner net's at 344.88 to 356.88 um. ``scripts/supply_sources.tcl`` on both new
  floorplan databases prints the same 24 supply feed points as ``signoff/photinia.toml`` and
  ``signoff/photinia_compact.toml`` hold, so the drop analysis is fed as before.
* Commit bc88ffb: own check ``make own-wide-spacing`` (``scripts/own/wide_spacing.py``,
  ``doc/own_checks.rst``), in ``make own-checks``: the eleven wide-line spacing rules measured with
  shielding off. Run K's own checks ran eb5819d's first version of it (``drc-recommended``: the deck's
  TopMetal2, MIM and NPN tables, then TM2.bR without shielding); it was replaced because sign-off's
  log shows that sign-off's DRC already runs those tables as the kit's full mode does.

Run K
-----

One clean ``make signoff SIGNOFF_FLAGS=--record`` of commit eb5819d in a new worktree with ``build/``
linked to an empty folder, both builds side by side (base 8 threads, derivative 6), 07:10:20 to 10:11:04
UTC (3 h 01 min). The verdicts::

    SIGNOFF PASS photinia: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS photinia-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure that ``--record`` writes equals the one in ``runs/signoff.csv`` before the run, for both
builds, so the file did not change: the base's are run E's (release 1.0) and the derivative's run J's.
From the reports:

================================ ====================== ======================
Figure                           ``photinia``           ``photinia-compact``
================================ ====================== ======================
setup, slow / typ / fast (func)  +0.449 / +3.422 /      +0.364 / +3.424 /
                                 +4.763 ns              +4.779 ns
scan shift setup, slow           +1.714 ns              +2.538 ns
hold, worst (fast)               +0.072 ns              +0.058 ns
IR drop VDD / VSS                0.277% / 0.282%        0.240% / 0.199%
power at typical                 58.27 mW               48.60 mW
utilization                      56.3%                  56.4%
wire                             4,349,904 um           3,040,352 um
DRC (sign-off deck)              0 markers, 591 rules   0 markers, 591 rules
LVS                              24 of 24               24 of 24
================================ ====================== ======================

Sign-off notes on each build 833 Pad.fR markers inside the kit's black boxes, where a bond pad meets
its I/O cell, not counted, and that the kit's extra rules were not run (over 10,000 cells).

Own checks (``make own-checks`` at eb5819d, in the same run), all passed on each build: utilization,
supply current (0.271 base, 0.239 derivative), clock trunk (0.049, 0.065), clock insertion at the
three corners, scan (2,550/2,550/445 and 2,408/2,408/445), BIST (IDs 0x52535001 and 0x52535011, the
stuck bit reported as 9 and 1), four-state, reset domains (5,100 and 4,816 registers), supply labels
(20 each), drc-recommended (no marker, no gap), and in the derivative spare reach; then
``check-floorplan`` passed on each.

Wide-line spacing on run K's GDS
--------------------------------

``python3 scripts/own/wide_spacing.py`` of commit bc88ffb, about two minutes each::

    PASS wide-spacing: no gap without shielding under M1.e, M1.f, M2.e, M2.f, M3.e, M3.f, M4.e, M4.f,
      M5.e, M5.f, TM2.bR (16374349 shapes on Metal1 to Metal5 and TopMetal2, .../photinia/base/photinia.gds)
    PASS wide-spacing: ... (15710154 shapes ..., .../compact/.../photinia.gds)

On a scratch copy of each GDS in which the outer net's south side was moved up 2 um, back to the
3 um gap (copies not kept)::

    TM2.bR: ... 1 gaps, at (1347.84, 343.38) 2019.68 x 3.00 um      (base)
    TM2.bR: ... 1 gaps, at (1279.92, 343.38) 1883.84 x 3.00 um      (derivative)

These are the centres of the two south-side markers above. On the same base copy, the first version
of the check ran the kit's TopMetal2 table with recommended rules on and gave no marker.

``ring_spacing_base.png`` and ``ring_spacing_compact.png`` show TopMetal2 (red) and TopMetal1 (blue)
of run K's GDS in a 100 x 75 um window at the middle of the south side (x 1300 to 1400 um on the base,
1230 to 1330 um on the derivative, y 310 to 385 um): from the bottom, TopMetal shapes at the pads'
inner edge, the ring's outer and inner nets 5 um apart, and the first TopMetal2 strap of the core
(``scripts/ring_picture.py``). The whole-chip pictures ``layout.png`` and ``compact_layout.png`` do not
show a 2 um change at their scale and were not redrawn.

Kit's whole deck on run K's GDS
-------------------------------

``make drc-extra VARIANT=base`` and ``VARIANT=compact``, 4 threads each, side by side, on run K's
results folders with their own output folders, 10:17:33 to 11:03:02 (base, drc 2,724 s) and to 10:56:24
UTC (derivative, 2,327 s)::

    photinia-drc:         ran 863 KLayout rules, density; 0 shapes of the database are missing from
                          the GDS; 0 cells differ; PASS drc 3 of 3 items passed
    photinia-compact-drc: ran 863 KLayout rules, density; the same; PASS drc 3 of 3 items passed

Each notes the 833 Pad.fR markers inside the kit's black boxes, not counted. The deck's shielded
wide-line rules are among the 863, so this run says nothing more about them than ``wide-spacing``.

CI
--

``.ci/run`` at commit bc88ffb in a clean worktree with an empty HOME on 4 threads, beside the last
part of run K: passed, 09:52:22 to 10:11:22 UTC (19.0 min). Its ``make own-bad`` printed
``wide-spacing: FAIL wide-spacing: 3 gaps without shielding (M2.e 2, TM2.bR 1) in
tests/cases/own/wide_spacing_bad.gds``.
