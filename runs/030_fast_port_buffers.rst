Run 030: stronger port buffers against the views check's open arc
=================================================================

Run 028's functional SS view gives the delay from ``apb_pclk`` to ``apb_pready`` 12.94 ps shorter
than flat timing. On that layout flat timing reads these slews at the inputs of ``_082328_``, the
OAI21xp5 that starts the APB reset fan-out on the path::

    _082328_/A1 21.9 ps   (the APB reset synchronizer, on the path)
    _082328_/A2 199.0 ps  (port_buffered20596: scan_mode's port buffer, a BUFx2 with 20 loads and 26.7 fF)
    _082328_/B  81.3 ps
    _082328_/Y  93.7 ps   (45.1 ps from A1 alone, as the view's timer takes it)

Flat timing carries the worst slew of all inputs on to the INVx4 and NOR2xp33 after the gate, and
the view's timer the path's own, hence the 13 ps. ``scan_mode`` is held by case analysis in the
functional mode, so the repairs leave its net as it is.

This run, with the development tree at 8e0be0f and one setting more in the grade's settings,
made every port buffer a BUFx4 (``port_buffer_cell``). The grade's flow met timing (ECO setup
+8.2 ps, hold +5.5 ps, 73% before spares), and the views check on the functional SS view passed::

    worst max delay   +2.10 ps at apb_pready/apb_pclk
    check_views: func ss pass

The spare stage on that layout, however, left ``hist_tready`` at -4.0 ps on the flow's SPEF::

    FAIL setup slack              -4.0 ps
    hist_tready (output)  required 590.4  arrival 594.4  slack -4.0

The path itself did not change; the output budget counts from the register nearest the mean clock
arrival, and with the spare flops on the clock leaves that register changed from
``u_regs.status_data[33]`` (884.8 ps) to ``u_search.stage_endpoints[3][3]`` (880.8 ps). The
path's NOR2xp33 runs at a slew of 160 ps. The spare stage makes no timing repair by its rules.

Decided: the setting is not taken, and the item stays open in ``signoff/pending`` with its cause.
A fix must give ``scan_mode``'s net, and the weak gates on the reset and ready outputs, their
room before the spare stage, and be judged with the spare build's budgets.
