Run 015: the frame statistics ECO stage, from the first plan to a clean sign-off
================================================================================

A series of runs of ``make frame-stats`` on the release 1.0 build (``build/flow``, the same
layout as runs 013 and 014), on commits 22d073e to 9a2737c, at 8 threads. The stage takes the
release's final database, so each run took under a minute for the stage and six to seven minutes
for the views. Each entry below is a fault that a run showed, its cause, and what the next run
changed.

Cones compared by structure
---------------------------

Synthesis of the patched RTL maps much of the unchanged logic anew. Comparing the fan-in cones of
every register by structure found 8,452 of 31,785 endpoints changed, with 39,401 gates to copy,
where the RTL changes a few dozen registers. ``cones.py`` now compares the cones by simulated
words (8,192 random patterns at the register, RAM and port leaves), which found 156 endpoints. A
difference that only a rare input shows, such as the decode of the two new word addresses, leaves
the words equal, so the registers whose next state the patch changes are also named
(``eco/frame_stats/changed_registers.txt``) and brought over where their structure differs::

    endpoints changed 184 (of 31785), new registers 144, existing endpoints rewired 40
    gates copied 599, nets taken from the layout 219, twins refused because the layout's gate differs 2

New loads on tight leaves
-------------------------

With each new flop hung on the leaf of the nearest chain flop, at most four a leaf, the leaves lay
up to 93 um from the flops, and setup failed in the colour conversion::

    u_csc.luma_product[1][2][20]$_DFF_P_/D   -2.9 (VIOLATED)
    launch u_ingress.blk_start$_DFF_P_/CLK   305.0 ps before, 313.3 ps after (slew 27 to 39 ps)

``u_ingress.blk_start`` starts the worst path of run 013, and its leaf had taken new flops and a
long stub. The flops now move next to the chain flop whose leaf they take, and a leaf takes new
flops only when its registers have 20 ps of setup and 10 ps of hold to spare on the release's own
parasitics (199 of 396 leaves), at most eight a leaf. Setup came back to the release's figure on the
flow's extraction (+6.6 ps), and the flops stand at most 57 um from where their logic would put
them.

Start cells moved
-----------------

The first ``[frozen]`` check failed on placement: 26 start cells had moved by one to eight sites.
Probes after each step of the stage showed that ``repair_design`` and ``repair_timing`` shift
neighbours to seat their buffers, although detailed placement ran with the start cells locked. The
start cells now stay FIRM from the repair on global routes to the end of the stage::

    cells_added 970, cells_removed 199, cells_resized 0, cells_moved 0, nets_rerouted 1763

A twin in a rebuffered net
--------------------------

The equivalence check of the first routed ECO failed (``NOT-EQUIVALENT``, ``u_regs.response_ready``
named as a suspect), and the four-state reset check saw ``apb_pready`` and ``apb_pslverr`` unknown.
Simulated words showed the ECO netlist differing from the patched synthesis at 84 registers. A
cone had taken the net of release gate ``_067940_`` as the twin of a patched gate of the same
structure, but in the layout the release's repair had put an inverter (``rebuffer1891``) ahead of
that gate, so its net carries the complement. ``cones.py`` now takes a twin only where the routed
netlist shows the same word at it; two were refused. The ECO netlist then differed from the
patched synthesis only at ``scan_out``, and eqcheck proved it equal to the patched RTL.

Port buffers
------------

The first whole sign-off of the ECO configuration failed one item::

    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 5 ports meet logic with no buffer or pad between: apb_paddr[3],
             apb_paddr[4], apb_paddr[6], apb_pwdata[0], apb_pwdata[1]

Those five port buffers are HB1 cells, which the stage's buffer test (``BUF*``) missed, so the new
gates joined the ports themselves. HB cells count as port buffers now, and a port without one stops
the stage. ``electrical`` then passed 13 of 13, and ``frozen`` 7 of 7.

Figures
-------

On the flow's own extraction, at SS (setup) and over SS and FF (hold):

==================  =================  =================
Figure              Release build      ECO, 9a2737c
==================  =================  =================
Setup WNS           +6.6 ps            +6.4 ps
Hold WNS            +6.2 ps            +6.1 ps
Router markers      0                  0
==================  =================  =================

Sign-off's figures of the ECO layout are in the record of the closing run.
