Run 12: sign-off layout checks on the layout of run 10
======================================================

Command: ``signoff run ... --only placement,macros,grid,routing,antenna,clocks,power,ir``.

==========  ===================================================================
check       result
==========  ===================================================================
placement   pass: 101,839 placed cells, utilization 49.3%
macros      pass
grid        pass
routing     pass: no router violation, 780,631 um of signal wire
clocks      pass: latency 378 ps at SS, skew 55 ps, clock slew 58.8 ps at TT
            (limit 60), port skew 37 ps
power       pass: 85.7 mW at TT on the workload run, SRAMs 44.7 mW, clock 7.5 mW,
            leakage 0.9 mW (an estimate: the SRAM view is typical only)
ir          error: ``power.sources: ['M9', 4.96, 20.0] lies on no wire of VDD``
antenna     not applicable: the kit has no antenna rules
==========  ===================================================================

The feed points had been computed from an assumed strap offset. They were moved to the strap
centres as built and the drop was read again in run 13.
