First synthesis and the lane count
==================================

The lane count is the design's only sizing parameter. We synthesised the complete RTL once for each
allowed value with the project flow (``flow/config.mk``: slang front end, ABC area script, 8.333 ns,
slow corner), and counted the synthesised netlist with ``scripts/count_cells.py``. Logic cells are
standard cells without pads, buffers, delay cells and ties; the ABC buffers are removed later in the
flow anyway::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/size/lanesN \
        DESIGN_JSON=$PWD/design.json VERILOG_TOP_PARAMS="LANES N" synth
    python3 scripts/count_cells.py build/size/lanesN/reports/ihp-sg13g2/photinia/base/synth_stat.txt

The two-lane figures come from the flow's own build (``build/flow``) of the same sources, the RTL of
commit 491b6b7 with the estimators and buffer as they stood at 14:40. Those units changed afterwards by
a few hundred cells, which a 12-point margin between one and two lanes does not notice.

===== =========== ============= ================= ============== ================ =============
LANES Logic cells Logic (um2)   Mean cell (um2)   SRAMs (um2)    Cells + SRAMs    Against plan
===== =========== ============= ================= ============== ================ =============
1     41,164      607,694       14.76             9, 1,297,086   1,904,780        +2.6%
2     50,047      725,391       14.49             10, 1,393,352  2,118,743        +14.1%
3     59,083      845,594       14.31             11, 1,489,619  2,335,213        +25.7%
===== =========== ============= ================= ============== ================ =============

The planned size is 32,000 cells at the measured mean cell area plus ten SRAMs. With the two-lane mean
of 14.49 um2 that is 463,680 + 1,393,352 = 1,857,032 um2. One lane comes nearest (2.6% over, against
14.1% for two), so ``LANES`` is 1. A lane costs about 8,900 cells and 117,700 um2 of logic plus its
96,267 um2 SRAM, and one lane alone keeps up with the dwell: its gate time at four passes is 4,147
cycles against the 5,625 that a 12 ms dwell of 256 gates allows.

The plan's estimate is corrected accordingly. The units outside the lanes came to about 32,000 cells
rather than the plan's 23,200. Synthesised alone, the receiver with its capture is about 14,300 cells (estimate
9,400), the estimators about 9,400 (6,000) and the host link about 3,800 (3,000). The design was
neither padded nor cut to reach the planned size.

One SRAM fewer means nine macros instead of ten, and the peak load for power and drop becomes the single
lane at four passes while samples stream.
