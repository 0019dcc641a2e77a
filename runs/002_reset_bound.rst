Run 002: the reset bound in synthesis
=====================================

Each reset port (``rst_n``, ``apb_presetn``) is asynchronous and needs a bounded delay in every
mode. The first form of the bound was ``set_max_delay 673.4 -from`` the two ports, with no end
named, which in the sign-off timer covers only the path to each synchronizer's first stage,
because the ``scan_mode`` case analysis shuts the bypass of the reset synchronizer.

Synthesis does not carry a case value through the bypass multiplexer; it cuts paths only at the
pin that the case names. So with the first form it saw ``rst_n`` reach, through the bypass, every
register that the core reset clears, all inside 673 ps. Its estimate then put the worst path on
that bypass, and since the clock was out of reach it let the other paths slip as well:

::

    Path from rst_n to u_hist.incoming_data[49]$_DFFE_PP_/D: ... slack -205.876
    Path from u_ingress.blk_start$_DFF_P_/QN to u_csc.luma_product[1][2][20]$_DFF_P_/D: ... slack -199.692

The fix names the end: the bound runs ``-to`` the D pins of ``u_core_reset.first_stage`` and
``u_apb_reset.first_stage``. In shift mode, where the bypass is live, the shift constraints add a
2 ns bound from the ports to every register behind it.

==================================  =================  ===================
Synthesis at RTL fb24621            Bound from ports   Bound to first stage
==================================  =================  ===================
Clock missed by (estimate, ps)      206                78
Latest path                         rst_n to u_hist    u_cand palettes
Cells                               60,773             62,955
Area with the RAMs (um2)            13,033             13,178
==================================  =================  ===================

The placement of run 001 closes with the second form. The first form was not placed.
