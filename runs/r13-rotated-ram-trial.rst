===============================================================================
R13 trial: supply and pin access of a rotated replay RAM
===============================================================================

1 Setup
===============================================================================

One fakeram_256x128 is placed on its side (R90) against the north edge of a
118 x 43 um core, with 138 flops in front of it so that every one of its 267
signal pins carries a net (rd_out[i] to a flop that drives wd_in[i], the
address and controls from flops on the low read bits). A second case stands
the same RAM upright (MY, pins facing east) in a 94 um core as a control. Both
cases get the flow's own grid (flow/pdn.tcl), then placement, global and
detailed routing on M2 to M7. The kit's stock grid
(grid_strategy-M1-M2-M5-M6.tcl) is also built on the rotated case for
comparison. The scripts are flow/trials/r13_floorplan.tcl,
r13_stock_grid.tcl and r13_route.tcl, run by ``make trial-r13 NUM=6`` (six
threads, because a synthesis held the other cores; outputs in
build/flowdev/r13).

2 Power grid
===============================================================================

Turned by R90, the RAM's 221 M4 supply stripes run north-south beside the M5
straps. The stock grid joins macros by M4 to M5 vias only, and its M5 straps
at 5.4 um met a VDD stripe at 6 places and no VSS stripe at all:

.. code-block:: text

   R13 stock grid VDD vias on RAM M4 stripes: 6
   R13 stock grid VSS vias on RAM M4 stripes: 0
   [WARNING PSM-0038] Unconnected shape on net VSS at (18.216um, 27.608um) - (18.312um, 44.232um), layer: M4.
   (110 such lines)
   [WARNING PSM-0039] Unconnected instance u_ram/VSS at location (60.120um, 35.920um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The flow's grid gives rotated macros a grid of their own: M6 straps of
0.288 um at a 2.7 um pitch across the RAM, joined to every M4 stripe by
stacked M4 to M6 vias and to the M7 straps above. check_power_grid then
passes on both nets:

.. code-block:: text

   R13 VDD vias on RAM M4 stripes: 654
   R13 VSS vias on RAM M4 stripes: 660
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The supply half of R13 is therefore solved by the planned M6 straps.

3 Pin access
===============================================================================

The router finds no access point on the rotated RAM:

.. code-block:: text

   [INFO DRT-0165] Start pin access.
   [ERROR DRT-0073] No access point for u_ram/rd_out[0] (fakeram_256x128).

The RAM's pins are 24 nm squares on M4 at its edge, and its M4 obstruction
covers the whole macro. Upright, a pin is reached by an M4 wire from the side,
along the preferred direction. Turned, the pins face south and could only be
reached by a wrong-way M4 stub or by a V4 via from M5, and the via's M4
enclosure (VIA45, 46 x 24 nm) overhangs the pin sideways into the
obstruction. The error stays when the RAM is shifted so that every pin
centre lies on an M5 track, and with via-in-pin allowed on M4 and M5
(pin_access -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5).

The upright control routes clean with every pin reached:

.. code-block:: text

   #macroValidPlanarAp    = 267
   #macroValidViaAp       = 0
   #macroNoAp             = 0
   [INFO DRT-0199]   Number of violations = 0.
   R13 RAM signal pins without a wire: 0

4 Results
===============================================================================

The following table sums up the cases.

=================================  ==============  ==========  ===================
Case                               Vias on M4      Grid check  Pin access, routing
=================================  ==============  ==========  ===================
R90, stock grid                    6 VDD, 0 VSS    PSM-0069    not run
R90, flow grid (M6 straps)         654 VDD, 660    clean       DRT-0073
MY (upright), flow grid            872 VDD, 880    clean       267 pins, 0 DRC
=================================  ==============  ==========  ===================

5 Verdict
===============================================================================

The M6 straps with stacked M4 to M6 vias connect a rotated RAM's supply, but a
rotated fakeram_256x128 cannot be routed, because its M4 pins have no access
point once they face north or south. The replay RAMs must stand upright
whatever the core height, and every macro keeps an upright orientation (R0 or
MY). The floorplan therefore stands them against the north edge of the TX
half with their pins facing west, and the rotated macro grid stays in
flow/pdn.tcl only for completeness. Upright macros also need their pin centres
on M4 tracks, which the floorplan enforces by moving each macro by less than
one track pitch.

Not checked here: static IR drop on the rotated RAM's grid, and pin access
with the full block's routing around the RAM.
