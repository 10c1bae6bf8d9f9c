Run 8: sign-off timing and electrical on the layout of run 7
============================================================

Command: ``signoff run signoff/mmse_engine.toml --only slack,electrical``.

slack passed all 42 items, in both modes at SS, TT and FF: setup +59.5 ps (figure
``setup_slack_ns`` 0.059506), hold +10.4 ps (``hold_slack_ns`` 0.010356). Paths through the
SRAMs rest on their typical-only view and are estimates.

electrical failed two kinds of item::

    fail slew/func/SS 18 pins over; worst u_stage.u_write_gate.u_icg/SE 0.376 ns (at most 0.32)
    fail port_buffers 1 ports meet logic with no buffer or pad between: m_axis_tready

The clock gates' SE pins hang on the scan-enable tree, which the functional case analysis
hid from every repair, and a setup repair had removed the buffer at ``m_axis_tready``. The
next run lifts the case analysis for one repair pass after the tree and keeps the port
buffers through all repairs.
