Run 002: trial placement of the full RTL
========================================

The netlist of run 001 was placed on the first floorplan (one macro in each band column, 427 x 151 um core) by the flow's own stages, with global placement by wire length and ``repair_design`` after legalization, but no ``repair_timing``.

.. image:: images/002-trial-place.png

Timing-driven global placement was stopped after 40 minutes at the same iteration in two runs. A stack trace showed it inside the resizer's virtual rebuffering of the whole netlist (``rsz::Rebuffer::fullyRebuffer`` under ``gpl::TimingBase::executeTimingDriven``). Placement by wire length took about 4 minutes.

.. code-block:: text

   worst slack max -403.64
   tns max -89743.69
   Design area 36285 um^2 56% utilization.

   Startpoint: core_reset_pipeline[1]$_DFF_P_
   Endpoint: u_classifier.u_map.query_marked$_SDFF_PP0_
     83.6   83.6 ^ core_reset_pipeline[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...    13 buffers and wires across the die
     71.6 1335.6 ^ _235988_/Y (AOI21x1_ASAP7_75t_R)
                -403.6   slack (VIOLATED)

The worst paths all start at the last flip-flop of the core reset pipeline, which drives the synchronous reset of about 25,000 registers across the die. The reset arrives 1.26 ns after the clock edge. With those paths cut for diagnosis only, WNS is -193 ps and TNS -22.6 ns, and the remaining violations lie in the capture unit (writer assembly muxes, readout data and ``capture_tready``). Those paths have slews of 150 to 220 ps on unsized cells, which ``repair_timing`` was not run to fix.

The macro band was placed one macro per column, 427 um wide, so the core was widened to 2.83:1 instead of the specification's 2:1.

Fixes for the next run:

- Every module registers its reset once (``reset_local_q``) and passes the raw reset to its children, so each register group has a nearby driver one stage from the pipeline. A synthesis hook keeps these registers from being merged.
- The band stacks two 42 um memories in each column, as the plan intends, so the band is about 280 um wide and the core keeps its 2:1 aspect.
- ``repair_timing`` runs after legalization, followed by a second legalization.

==========  ========  ==============================
item        run 002   target
==========  ========  ==============================
WNS (ps)    -404      no worse than about -50
TNS (ns)    -89.7     -
aspect      2.83:1    near 2:1
==========  ========  ==============================

Not run: congestion, hold, the shift mode.
