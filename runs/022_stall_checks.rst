Run 022: checks of release 1.3 added after the release
=======================================================

Three checks came after release 1.3 (df76d5c), in 1c74526, 9a13449 and a656767. None changes the
layout: the stall build is that of runs 020 and 021, byte for byte. ``make stall-src`` now makes
release 1.1's copy first, since the release 1.3 bench reads its vectors.

Equivalent mutants of the stall flag
------------------------------------

Of twelve mutants of the stall flag made by hand, the bench caught ten. The two survivors drop
the ``frame_open`` term of ``late_wait`` and the synchronous reset of the open frame's flag.
``make stall-mutant-proof`` (``eco/stall/mutants/``) proves both equivalent to the design with
SymbiYosys (Yosys with ``read_slang``, the smtbmc engine and Yices), by k-induction: the base case
took 8 solver steps (four ``clk`` cycles, since the egress's gated clock takes two steps a cycle)
and the induction closed at 2. Each proof took under a second, and the covers that show each
proof is not empty about 6 s more. These are complete proofs, not bounded ones::

    stall-mutant-proof: cone: late_wait is read only by tce_stall_flag; late_wait and stall_open reach the flops
        u_regs.read_data, u_regs.status_data, u_stall.stall_held, u_stall.stall_open and the output apb_prdata alone
    stall-mutant-proof: wait_frame_open_dropped: PROVED EQUIVALENT (k-induction, base case 8 steps, induction closed at 2 steps, 0.7 s; covers reached 5.7 s)
    stall-mutant-proof: open_reset_dropped: PROVED EQUIVALENT (k-induction, base case 8 steps, induction closed at 2 steps, 0.8 s; covers reached 5.9 s)
    stall-mutant-proof: wait_closing_dropped: NOT EQUIVALENT (no proof (UNKNOWN), 1.2 s; stall_held differs in clk cycle 12, 1.3 s, ...)
    stall-mutant-proof: all 3 verdicts as claimed

The model holds the core reset synchronizer with ``rst_n`` free, the egress, and an ingress and a
flag for each side, with every other input free. Comparing ``stall_held`` is enough because a
structural check of the whole patched RTL, made by the same script, finds that the changed logic
reaches nothing else but the APB snapshot of ``stall_held``. Two further assertions make the
induction close: the two ingress copies hold equal state, and the two open flags differ only while
``frame_open`` and ``last_sent`` are both low.

The reason that the reset mutant is equivalent is not the one first supposed. The core reset
synchronizer takes effect at a ``clk`` edge for assertion as well as release, so a one-cycle
``rst_n`` pulse holds ``rst_sync_n`` low for exactly one edge, and the mutant's open flag can stay
set through that edge. The same edge clears ``frame_open`` and ``last_sent``, though, so the next
edge clears the open flag before the closed frame's flag can load it. The proof's covers reach that
one-edge reset inside an open frame.

The bad input drops ``~frame_closing`` from ``late_wait``. Its proof fails, and a bounded search
(``abc bmc3``) finds in 1.3 s a trace in which a beat waits at the frame barrier and sets the
mutant's flag, so that ``stall_held`` differs at ``clk`` cycle 12. ``make stall-mutant-proof-bad``
claims that mutant equivalent, which must fail with a trace, and then claims it not equivalent with
too short a search (10 steps), which must fail as undecided. Both fail as they must. The two
targets take 22 s in all, and CI runs them.

Limits of the proofs: the clock gate is the bench's model of the cell, ``tce_regs`` is outside the
model (its snapshot is covered by the structural check alone), and a trace of a non-equivalent
mutant may use inputs that the rest of the macro never drives, since they are free. A bounded search
of the two survivors to 80 steps found no difference either (3.2 and 3.8 minutes, run once, not in
make).

Spares left by function and region
----------------------------------

``scripts/spares_left.py`` writes the integration guide's table of the spares left after the fix,
by function and by the floorplan region that each cluster serves: each start register of release
1.2's survey goes to its nearest cluster, and a cluster serves the region whose unit owns most of
its registers. ``make stall-spares-left`` compares the table with the one in
``doc/integration.rst`` and fails when they differ; ``make stall-spares-left-bad`` marks one more
inverter used and must fail, and it does::

    spares_left: 1191 spares left in 164 clusters over 7 regions, 25 used
    spares_left: PASS, the table in doc/integration.rst matches the build
    spares_left: doc/integration.rst line 431: 'History banks  9  12 ...', written 'History banks  9  11 ...'
    spares_left: FAIL, the table in doc/integration.rst differs from the build

Core reset across the read, every phase
---------------------------------------

The DR-28 sweep in release 1.3's bench used to drop the core reset half a ``clk`` period before
one edge in each ``apb_pclk`` slot of a ``FRAME_SEARCHED`` read, at one phase relation of the two
clocks. It now drops it in every ``clk`` interval of every slot: 15 ps after the slot's
``apb_pclk`` edge, half a ``clk`` period before each ``clk`` edge, and 15 ps before the next
``apb_pclk`` edge. Every ``clk`` edge of every slot, the request synchronizer's and the answer's
included, so sees the reset on both sides. The bench derives from the two periods the leads of
``apb_pclk`` over ``clk`` that keep every edge of the read at least 30 ps from a ``clk`` edge, five
relations at 673.4 ps, and spreads the reads over them. It counts each phase from the edges that
passed before the reset fell and fails unless every phase of every slot and every relation was
reached. The check is the same as before: no read is torn, and each ends with the held word or
with ``pslverr`` and data 0.

In ``reset_core``: 36 reads, 36 of 36 phases (9 a slot), all five relations with 7 or 8 reads
each. Slot 0 reads end with ``pslverr``, the others with the held word, 27 of them answered with
the reset inside the read. The run also passed at ``clk`` periods of 0.5, 0.8 and 1.0 ns (44, 32
and 24 phases).

Two new bad inputs fail as they must (``eco/stall/bad/``): ``stall_sweep_phases`` drops the last
phase of each slot ("the sweep missed 4 phases"), and ``stall_sweep_relations`` aims every read at
the old window ("the sweep used 3 of the 5 phase relations"). ``make -C build/stall/src/tb bad``
ran all 51 bad inputs of the patched bench once: each ended in BENCH BAD PASS (72 minutes). Sign-off
``--only bench,coverage,mutants`` and ``--only bench,gatesim`` on the development build gave bench
16 of 16, lines 100%, branches 99.4%, mutants 30 of 30 and 20 of 20, and gatesim 24 of 24.

Cost: ``reset_core`` runs 67,217 core cycles (22,042 before). On one start of gate simulation it
takes 3.6 s on the synthesized netlist and 9.8 s on the final one (1.4 and 2.9 s before), about
36 s more over sign-off's four starts. The sign-off bench took 80 s (37 s before).

Left open: each phase is read under one relation only, 36 of the 168 pairs. The simulations have no
delays, so a reset between two edges stands for any time between them, and no reset falls closer
than 15 ps to an edge. Only ``FRAME_SEARCHED`` is read across a reset. The four-state runs of
``reset_core`` will take about three times as long; they were not run.

CI
--

``.ci/run`` from a fresh clone of 85332b9 (the two new checks, before the new sweep) with an empty
HOME passed in 30 minutes 54 seconds, with ``stall-spares-left``, its bad input, the mutant proofs
and their bad input among the stall stage's checks. On b76c1d7, which adds this record and has
the new sweep in the bench, it passed in 32 minutes 56 seconds.
