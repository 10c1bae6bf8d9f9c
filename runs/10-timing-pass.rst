Run 10: sign-off timing and electrical pass
===========================================

Stage reached: ECO, views, then ``signoff run ... --only slack,electrical``. RTL of commit
0a8e968 (the reset synchronizer's single second stage), flow of commit 874f21e.

The ECO timed on extracted wires: setup +36.7 ps and hold +7.5 ps before it, one slew miss
resized and 2,001 hold buffers added with a 5 ps margin, setup +36.7 ps and hold +10.2 ps
after. The router went from 66 to 10 to 0 violations.

============================  ===============  ===============
item                          run 9            run 10
============================  ===============  ===============
setup slack, sign-off         +61.2 ps         +33.9 ps
hold slack, sign-off          +9.0 ps          +9.9 ps
slew items                    2 failed         pass
port_buffers                  pass             pass
============================  ===============  ===============

The sign-off verdict was SIGNOFF PARTIAL with slack (42 of 42) and electrical (13 of 13)
passing. Paths through the SRAMs rest on their typical view and are estimates. The setup
slack fell by 27 ps because the ECO now sees the real wires and its hold buffers sit on
paths that also have setup to lose.
