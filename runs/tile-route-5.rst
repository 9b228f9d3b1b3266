=====================================================
tile-route-5: spread lane pins and a centred clock pin
=====================================================

1. Run
======

The run took the frozen RTL (commit a058eca) from synthesis to GDS in an
empty work folder with ``make -C flow/tile all`` on 8 threads, with the flow
of commit 1990365 up to placement and of commit b31fc86 from the clock tree
on. Two ECO stages followed on the routed database (section 4), and the
views were written one corner a session from the final database.

2. Changes
==========

Each change answers a miss of tile-route-4, as the following table shows.

=====================================================  ==============================================
Change                                                 Miss of tile-route-4
=====================================================  ==============================================
Pins at least three M5 tracks apart                    1,994 router markers under the lane pins,
(``PLACE_PINS_ARGS``)                                  packed two tracks apart at x = 30 to 90 um
``clk`` at the middle of the south edge                114 ps of trunk from the pin at x = 16.7 um
A BUFx4f between each chain's last flop and            30 ``scan_out`` ports driven by a flop alone
``scan_out``
Setup repair margin 20 ps                              setup -7.5 ps at sign-off, +3.7 ps in the flow
Slew and capacitance margins of 20%                    119 pins over 0.32 ns once extracted
=====================================================  ==============================================

A hold margin of 20 ps was tried as well. After the tree, 9,031 scan-input
endpoints fell short of it, and hold repair stopped at its buffer limit::

  [INFO RSZ-0046] Found 9031 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 9787 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The margin went back to 10 ps (commit b31fc86), and the tree step was run
again from the same placement.

3. Results
==========

The lane pins now spread over the whole north edge, and detailed routing
converged. The following table compares the run with tile-route-4 at each
stage. Timing is the flow's own report with estimated parasitics.

===============================  ==================  ==================
Figure                           tile-route-4        tile-route-5
===============================  ==================  ==================
Mean register arrival, SS tree   289.1 ps            255.1 ps
Mean register arrival, FF tree   200.5 ps            174.6 ps
Register spread, SS tree         67.0 ps             69.3 ps
Port registers from the mean     24.5 ps             51.3 ps
Hold buffers after the tree      4,677 (4.79%)       3,453 (3.57%)
Setup WNS, global route          +6.8 ps             +20.5 ps
Hold WNS, global route           +3.7 ps             +9.3 ps
Global route overflow            0                   0
Global route wire length         561,493 um          554,368 um
Router markers after pass 0      23,036              17,762
Router markers at the end        1,994 (pass 7)      1 (pass 7), 0 after ECO
Detailed routing time            2 h 2 min, 11 thr.  39 min, 8 threads
Routed wire length               481,013 um          471,689 um
===============================  ==================  ==================

The router's passes went as follows::

  pass   0      1      2      3      4      5      6      7
  viol.  17762  1981   1417   59     6      6      1      1

The one marker left was a spacing marker on M5 at the south edge, between
the ``clk`` pin and the ``ing_data[57]`` pin one track west of it::

  violation type: Metal Spacing
    srcs: net:clk net:ing_data[57]
    bbox = (89.5920, 0.0000) - (89.6160, 0.1790) on Layer M5

The tree builder gives its root nets a rule of double spacing, and the net
from the ``clk`` pin to the first buffer kept it next to a pin one track
away, which the router cannot move.

The port registers lie further from the mean than in tile-route-4. The
egress entries behind the split egress gate are clocked up to 50 ps after
the mean (``u_egress.egr_data[79]`` at 292.9 ps against 242.9 ps at SS in
sign-off), and the trim after the tree raises such a gate only one level.

4. ECO stages
=============

Both stages run on ``5_2_route.odb``, and the flow's final step then fills,
extracts and streams the tile again.

``make -C flow/tile eco-route`` (``tile_route_eco.tcl``) takes the rule
off the ``clk`` and ``ring_clk`` port nets, removes their wires and runs the
router again. It ended with no marker after 22 minutes on 8 threads. Later
runs take the rule off ahead of detailed routing
(``tile_route_rules.tcl``).

The whole sign-off run of the database after this stage (section 5) read
144 ``SE`` pins of the cloned clock gates over the 0.32 ns slew limit, up
to 1.05 ns, and one scan input 4.2 ps short of hold at FF::

  fail slew/func/SS: 144 pins over; worst u_egress.u_buffer_gate.u_gate_part9/SE 1.047 ns
  fail hold/func/FF: -0.004216 ns, u_lane_port.gen_entry[2].data[144]$_DFF_P_/QN
       to u_lane_port.gen_entry[2].data[336]$_DFF_P_/SI

The clones share the ``scan_en`` net of the gate that they replace, which
the repair after placement had buffered for one gate. ``make -C flow/tile
eco-repair`` (``tile_eco_repair.tcl``) frees ``scan_en`` for one design
repair (6 buffers on 3 nets), gives that scan input a BUFx2 of its own, and
routes the 33 changed nets again. It ended with no marker after 24 minutes
on 6 threads. A hold repair on the placement estimate of the routed
database was tried first and dropped, since it saw 2,287 false misses of up
to 77 ps. Later runs repair ``scan_en`` in the tree step
(``tile_cts_finish.tcl``).

5. Sign-off
===========

``signoff run signoff/vmc_tile.toml -j 8 --record`` ran twice: after the
first ECO stage (22 minutes), and after the second on 6 threads (23
minutes), whose figures stand in runs/signoff.csv. The following table
gives both runs, with tile-route-4 for comparison.

===========  ========================  ========================  ========================
Check        tile-route-4              after the first ECO       after the second ECO
===========  ========================  ========================  ========================
routing      1,988 markers             pass                      pass
drc          196 beyond stock classes  pass                      pass
lvs          141 shorts                pass                      pass
gatesim      mbist_fault seed 9 fails  pass (fault model fixed)  pass
electrical   119 pins over 0.32 ns     144 SE pins, up to        pass
                                       1.05 ns
slack        setup -7.5 ps,            setup +0.7 ps,            setup -0.9 ps on 2
             hold -10.0 ps             hold -4.2 ps on 1 SI      outputs, hold -1.3 ps
                                                                 on ing_data[119]
clocks       slew 105.8 ps on 623      slew 136.9 ps on 199      slew 136.9 ps on 198
             pins                      pins, port skew 50.1 ps   pins, port skew 50.2 ps
ir           VSS 1.018%                VDD 1.065%, VSS 1.170%    VDD 1.065%, VSS 1.170%
===========  ========================  ========================  ========================

Every other check passes in both runs: lock, design, bench, coverage,
mutants, size, sdc, constrained, exceptions, equiv, rtl, structure,
crossings, placement, macros, grid, power (191.1 mW, 163.5 mW of it the
SRAMs' Liberty), corners, parasitics and goals. The gate-level MBIST fault
run fails no more, since the SRAM fault model now finds a macro that the
gate-level flattener renames (``u_`` ahead of its flattened path). The
record of tile-route-4 said that the stuck bit reached the SRAM's read
data in the failing runs; it did not, since no SRAM took the fault.

The setup and hold misses are about 1 ps each. The clock slew comes from
few drivers. The slew at every clock pin was read at TT in an OpenROAD
session of its own, on the database after the first ECO with its extracted
parasitics. Of the 205 clock pins over 60 ps, 142 hang on four leaf buffers
of 51 or 52 sinks, 32 on one egress clock gate and 16 on two lane-port
gates, and 5 clock gates of the configuration registers on one branch
buffer, where they see up to 241 ps. The six port registers outside the
window are egress entries behind that same egress gate. Both IR hot spots
lie at the SRAM clock row buffers in the channel between the SRAM rows.

6. Open
=======

- Clock slew and port skew: smaller leaf clusters than 50 sinks within
  80 um, and the egress gate's registers, need a new tree.
- IR drop at the SRAM clock row buffers.
- Setup and hold misses of about 1 ps.
- The tile insertion is 242.6 ps at SS in sign-off, over the 200 ps cap.

The layout picture is runs/vmc_tile_routed.png (the flow's final routing
image, reduced to 64 colours).
