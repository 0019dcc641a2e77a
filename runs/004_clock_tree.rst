Run 004: the first clock trees
==============================

The placed design of run 001, with its scan chains stitched, went through the clock tree stage
at RTL be53e21. The tree is built as the specification's clocking section asks: a buffered trunk
from the southwest pin to the middle of the die, a tap for each of the west, middle and east
regions, and every clock gate of the region on its tap. The ungated registers of a region, the
port registers among them, hang on one buffer on the same tap, so each register sits below
exactly one cell at the same depth. The tree builder then works below those cells, with each
gated net and each ungated net listed. The taps took 5, 8 and 3 clock gates and 432, 923 and
236 ungated sinks. Each trial was judged by ``scripts/check_clock.py`` at SS. This run covers
DR-11.

Cause and fix
-------------

The tree builder balances each listed net on its own and nothing across them, as DR-11 feared.
The deepest gated net (the candidate unit, 2,440 registers) got five levels of buffers and the
ungated east registers two, so the registers arrived over a spread of 157 ps by the timer's own
count:

::

    [INFO CTS-0901]  Latency 203.2 - 205.8 ps, skew 2.6 ps, ... wire 3259 um
    [INFO CTS-0901]  Latency 92.9 - 94.7 ps, skew 1.7 ps, ... wire 671 um
    [WARNING CTS-0928] By the timer the registers of clk lie 156.8 ps apart, ...

Listing the tap nets as well, or asking the builder to even out the standing tree, changed
nothing. The flow now balances the leaf nets itself. It measures the mean arrival below each
one and puts buffers at the root of every early net, one for each 22 ps that it lacks. A buffer
also speeds up the gate that drives it, so this takes up to three rounds, each against the
latest arrival of the first. The first try recomputed that target every round, and the nets
overtook one another by half a buffer a round until the tree was 570 ps deep.

Balancing moved the whole tree to the latest arrival, 375 ps, which left no room under the
380 ps limit. Three changes took that back. SLVT clock buffers are about an eighth faster than
LVT ones, and the tree holds well under 1% of the cells. The trunk drops from five buffers to
two, because a 155 um run on M6 and M7 takes about 40 ps from one strong buffer. A slew aim of
50 ps at SS, within the 60 ps that sign-off allows at TT, and clusters of up to 40 um, keep the
trees below the largest gates at four levels.

The last 40 ps of skew came from the RAMs. Their clock pins hung on the leaf buffers of the
registers at their pins, and their load made those registers late. Each RAM now gets a twin of
its nearest leaf buffer, fed from the same net, so it is clocked with its registers and loads
none of them.

=====================================  ===========  ========  =============  =================
Trial (clk at SS)                      Insertion    Skew      Worst port     Hold buffers
                                       (ps)         (ps)      offset (ps)    added in repair
=====================================  ===========  ========  =============  =================
Tree builder alone below the taps      401          118       -45            
Tap nets listed too                    405          148       +50
Balanced, LVT, five trunk buffers      387          105       -5
Balanced, SLVT, two trunk buffers      350          70        -8
RAMs on leaf twins (flow)              309          19        -7             7,990
=====================================  ===========  ========  =============  =================

With the routed flow (run 005) the tree gives 312 ps of insertion and 24 ps of skew, with
registers from 284 to 308 ps and the RAM clock pins from 296 to 312 ps. All 588 port
registers lie within 7 ps of the mean arrival of 293 ps, against 33.7 ps allowed.

::

    clk: 14577 registers, 11 RAM clock pins, 588 port registers, mean arrival 293.0 ps
    PASS insertion                  312.4 ps, at most 380
    PASS skew                       23.8 ps (284.2 to 308.1), at most 60
    PASS port register offsets      588 of 588 within 33.7 ps of the mean, worst -6.6 ps

What it cost
------------

Hold repair at SS and FF with a 10 ps margin added about 8,000 buffers after the tree, 4,700 of
them on scan paths (a flop's QN straight into the next flop's SI) and 2,200 on D pins fed
straight from another register. Cells, taps and RAMs fill 74% of the core after the tree,
against 71% after placement. A chain order that follows the leaves of the tree would cut the
scan share. It was not tried.

What was not checked
--------------------

Arrivals come from estimated wires at this stage, with the clock wires taken as M5. The routed
tree is judged by sign-off's clocks check. The apb_pclk tree is balanced the same way (two leaf
nets, 121 ps), and the script holds only clk to the limits.
