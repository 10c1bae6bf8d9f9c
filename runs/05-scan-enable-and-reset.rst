Run 5: scan enable and reset bound
==================================

Stage reached: global route with repair, as run 4.

With ``scan_en`` free in the functional constraints, the worst path after repair went from
``scan_en`` to the lanes' clock-gate SE pins (-49.9 ps): 445 ps outside, the scan-enable
buffer tree, and a gate clocked 125 ps before the registers. The repair works on the worst
end, so this path held the rest back. ``scan_en`` is 0 in functional operation, so the
functional constraints now hold it there by case analysis. A trial showed that the SI hold
checks stay timed, so the flow still repairs the shift paths' hold, and the shift mode times
the scan paths at 5 ns.

The next worst was ``rst_n`` to the reset synchronizer (-100 to -150 ps): the input delay on
``rst_n`` counted from the mean clock arrival (280 ps), so the one-period bound left 88 ps.
``rst_n`` is asynchronous, so it now has no input delay, and its bound counts from the pin.
