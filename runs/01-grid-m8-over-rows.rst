Run 1: power grid with M8 straps over the rows
==============================================

Stage reached: floorplan, grid step, on the first landed RTL (6,829 cells, 1,823 flip-flops).
The run failed.

The grid had M1 and M2 rails, M8 and M9 straps at a 10.8 um pitch, and via stacks from the
rails to M9. The grid builder stopped with::

    [ERROR PDN-0179] Unable to repair all channels.
    [WARNING PDN-0178] Remaining channel ... on M2 for nets: VDD, VSS

The channels were bands about 1.1 um tall around every M8 strap. The grid builder puts no
stack through an M8 strap of either net, and the M8 straps run along the rows, so every rail
under one was cut off from M9. Narrower M8 straps centred on a rail of their own net still
left 1.1 um channels, and a separate grid for the M8 straps shorted to the stacks (PDN-0252).

Fix: M8 straps only over the SRAMs, in a macro grid, where there are no rows. The SRAMs' M4
supply pins join those M8 straps, which join the M9 straps, and the rows are fed by stacks
from M2 to M9 (``flow/pdn.tcl``). Every later run used this grid.
