Run 031: the grade's held test ports sized, and its views within 10 ps
======================================================================

Run 028's functional SS view gave the delay from ``apb_pclk`` to ``apb_pready`` 12.94 ps shorter
than flat timing (limit 10 ps). Run 030 traced it to ``scan_mode``'s port buffer, a BUFx2 that
drives 20 loads over 164 um and whose slow edge flat timing carries through an off-path input of
the APB reset fan-out's OAI21xp5 (``_082328_``) into the path. ``scan_mode`` is held by case
analysis in functional mode, so no repair looks at its net, and the ASAP7 limit of 320 ps is far
above its edge. Stronger buffers on every port (run 030) moved the register that the output
budgets count from after the spare stage, and ``hist_tready`` then missed by 4.0 ps.

Change (commit 7d0bf6e)
-----------------------

The ECO gains one step, ``flow/held_ports.tcl``, after its repairs and the port buffers: for each
port that the settings name with a slew limit, the buffer that the port drives becomes the
smallest of BUFx2 to BUFx16f whose slowest load sees at most that slew, timed with the port set
free. The port's held value is read from the functional constraints, and the step stops the stage
with an error where a port is not held there (tried on ``rst_n``), drives more than its one port
buffer, or stays above the limit with the largest buffer. The resized buffer is legalized and its
nets routed again with the incremental router, and only then does the stage reroute its router
violations and give the spare rows back to fill.

The release's settings name no port (``held_port_slew {}``), so releases 1.0 to 1.3 are
unchanged. The grade names ``scan_mode`` and ``scan_en`` at 100 ps.

Result (development build of the grade, ``make fast-signoff`` at 7d0bf6e)
--------------------------------------------------------------------------

The ECO's log::

    held ports: scan_mode (held at 0) BUFx2_ASAP7_75t_L 222.4 ps -> BUFx8_ASAP7_75t_L 99.0 ps at the slowest of 20 loads, limit 100.0 ps
    held ports: scan_en (held at 0) BUFx2_ASAP7_75t_L 83.8 ps -> BUFx2_ASAP7_75t_L 83.8 ps at the slowest of 4 loads, limit 100.0 ps

Against run 028's spare build (the same build from a clean checkout in run 029), the final DEF
differs in ``port_buffer28121`` alone, now a BUFx8 in the same place, and in nine filler cells
beside it. The ECO's summary (+6.9 ps setup, hold as before), the spare build's (+6.0 ps), the
spare budget (350.5 um2 against 350.6), the 1,479 spares in 157 clusters, utilization 74.0%,
SLVT 12.1% of 74,976 cells, and every figure of the sign-off command's ``figures`` line are run
028's. ``hist_tready`` keeps 88.4 ps on the spare build's flow SPEF. SIGNOFF PASS (30 passed).

``make check-views``, worst port arc against flat timing at each view (limit 10 ps)::

    view              run 028                                run 031
    func ss           +12.94 ps apb_pready/apb_pclk (fail)   +2.03 ps apb_pready/apb_pclk, -3.01 ps frame_in[10] setup
    func tt           +7.53 ps apb_pready/apb_pclk           +1.03 ps apb_pready/apb_pclk, -3.10 ps frame_in[10] setup
    func ff           +4.91 ps apb_pready/apb_pclk           +0.51 ps apb_pready/apb_pclk, -2.94 ps frame_in[11] setup
    shift ss          +1.60 ps scan_out[1]                   -3.01 ps frame_in[10] setup
    shift tt          +0.76 ps scan_out[4]                   -3.10 ps frame_in[10] setup
    shift ff          +0.51 ps scan_out[12]                  -2.94 ps frame_in[11] setup
    check_views: func ff pass, func ss pass, func tt pass, shift ff pass, shift ss pass, shift tt pass

The latencies of the six views agree with flat timing within 0.25 ps. Every other project check
on the grade passed: floorplan 27 of 27, clock 3 of 3, reset in four states, scan 16 of 16 chains
with 15,052 flops, the spare check, hand-off SDC 7 of 7 in each of six files, the abstract and its
drop-in comparison with release 1.3's LEF, the targets and the ten worst paths (worst 6.0 ps), each
bad input failing as it must.

Decided: the step is taken, and the ``check-views-fast`` row leaves ``signoff/pending``
(afc555e), which is then empty.
