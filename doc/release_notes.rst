Radar detector release notes
============================

Release 1.0
-----------

Release 1.0 of ``radar_detector`` is the block at the commit of its release run, signed off by ``signoff run signoff/radar_detector.toml --release`` on the layout that ``make signoff`` builds from that commit. It goes to chip integration with the views listed in ``doc/views_manifest.rst`` and with the integration notes (``doc/integration.rst``).

The release run has not been made. The tables below give the status from run 009, the whole sign-off run of ``make signoff`` at flow commit ``2699220`` (``runs/009-closure.rst``), which is not the release run: ``signoff run signoff/radar_detector.toml --release`` has not been run on it. The release run's report (``report.json`` of its sign-off run) replaces these figures, and the report key of each figure is given for that purpose.

**As of run 009 the release bars are not met.** Its whole sign-off run ended ``SIGNOFF FAIL`` on one item of ``gatesim``, and the project's own insertion-delay check misses by 10.5 ps; both stand in ``signoff/pending``. No ``--release`` run has been made.

================  =====================================================  ==========================================
item              release 1.0                                            status as of run 009 (not the release run)
================  =====================================================  ==========================================
commit            the release run's commit                               flow of commit ``2699220``; later commits change records and documents only
release run       the run of ``runs/index.rst`` that signs off           none; run 009 is ``make signoff`` without ``--release``
sign-off command  ``signoff run signoff/radar_detector.toml --release``  ``signoff run signoff/radar_detector.toml -j 8 --record``
verdict           ``SIGNOFF PASS``                                       ``FAIL``
pending rows      none                                                   two (see Misses)
views             written from the release database, every step passing  not written from run 009; the manifest is run 007's
================  =====================================================  ==========================================

What is signed off
------------------

Only a whole ``signoff`` run with the verdict ``SIGNOFF PASS`` signs the block off. The table gives run 009's result for each check.

===============  ========  ============================================================
check            status    what failed
===============  ========  ============================================================
``lock``         pass      -
``design``       pass      -
``bench``        pass      -
``coverage``     pass      -
``mutants``      pass      -
``gatesim``      fail      final/test=scanmode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [5399000] ERROR: unexpected report ffffffffffffff7e (label 255 sub-band 7 not-judged 1 B 8 wi
``size``         pass      -
``equiv``        pass      -
``rtl``          pass      -
``structure``    pass      -
``crossings``    pass      -
``frozen``       n/a       -
``placement``    pass      -
``macros``       pass      -
``grid``         pass      -
``routing``      pass      -
``antenna``      n/a       -
``power``        pass      -
``ir``           pass      -
``drc``          pass      -
``lvs``          pass      -
``corners``      pass      -
``parasitics``   pass      -
``slack``        pass      -
``clocks``       pass      -
``electrical``   pass      -
``sdc``          pass      -
``constrained``  pass      -
``exceptions``   pass      -
``rebuilt``      n/a       -
``levels``       n/a       -
``goals``        pass      -
``faults``       n/a       -
``record``       n/a       -
===============  ========  ============================================================

Misses
------

These are the rows of ``signoff/pending`` after run 009. The release bars are met only when each is closed.

===================  ===============================================  =================  ===  ========================================
item                 figure                                           limit              run  cause
===================  ===============================================  =================  ===  ========================================
gatesim, scanmode    fails on the final netlist from all four starts  every run passes   009  The run shifts through the scan chains with the core running; on the final netlist every flop then takes scan data, and the bench's stream monitors, not masked while ``scan_enable`` is high, see garbage reports. Likely cause, not yet confirmed or fixed.
insertion delay, SS  360.5 ps                                         at most 350 ps     009  The trunk takes 180 ps from the pin to the regions. No attempt on this figure yet: run 008's 242.4 ps came from a SPEF that lost part of the tree's parasitics.
===================  ===============================================  =================  ===  ========================================

Main figures
------------

=======================================  ===========================  ===============================  ===
figure                                   report key                   value                            run
=======================================  ===========================  ===============================  ===
setup slack, worst mode and corner       ``setup_slack_ns``           +15.9 ps                         009
hold slack, worst mode and corner        ``hold_slack_ns``            +6.3 ps                          009
mean clock arrival at the registers, SS  ``clock_latency_ns``         305.6 ps                         009
clock skew                               ``clock_skew_ns``            57.6 ps                          009
port-register offset from the mean       ``port_skew_ns``             30.3 ps                          009
clock-pin slew at TT                     ``clock_slew_ps``            47.0 ps                          009
wire length                              ``wire_length_um``           987,549 um                       009
router markers                           ``router_violations``        0                                009
DRC markers                              ``drc_violations``           0                                009
die area                                 ``die_area_um2``             71,440 um2                       009
utilization                              ``utilisation_pct``          54.8%                            009
synthesized cells                        ``synth_cells``              137,823                          009
registers                                ``registers``                25,618                           009
power at TT over the workload window     ``power_mw``                 155.1 mW                         009
static IR drop, worse rail               ``ir_drop_pct``              2.26%                            009
line coverage                            ``lines_percent``            99.5%                            009
branch coverage                          ``branches_percent``         99.4%                            009
mutants caught, all                      ``mutants_percent``          93.3%                            009
mutants caught, control                  ``control_mutants_percent``  95.0%                            009
ingress beats in the workload window     ``bench_ingress_beats``      5,530                            009
dropped beats                            ``bench_dropped_beats``      0                                009
least idle array cycles in a batch       ``bench_array_idle_cycles``  324                              009
=======================================  ===========================  ===============================  ===

The project's own checks on run 009's final database: core skew 63.6 ps and insertion delay 360.5 ps at SS (at most 80 and 350 ps), hold buffers 3.51% of the cell area, final utilization 54.76%, SLVT 10.1%, scan chains 3,201 to 3,202 flops with the shift simulation passing, the four-state reset simulation passing, and the macro clock table closed in both modes at SS and FF (``doc/macro_clock_table.rst``).

Hand-off views
--------------

The views of run 007's database were written by ``scripts/write_views --run 007 --report build/signoff/run007/report.json build/flow/final.odb build/h_views/final``, and all 26 steps passed in 577 s. Its manifest is ``doc/views_manifest.rst``, which ties the database, the GDS and both SDC files to the inputs of run 007's sign-off run. For the release, write the views from the release database with the release run's report, and commit the new manifest.

Changes in this release
-----------------------

Since run 007, the last layout before them, the design takes in these changes, all in run 009.

===========  ========================================
commit       change
===========  ========================================
``9a50f1b``  A pulse ends after 12 low envelope samples in a row (R12), with a 5-bit run counter for each sub-band.
``880b2f5``  A released capture is held off until 128 new words have been written (R13), with 64 more flip-flops.
``258a5be``  The resets last at least 20 cycles of ``clk`` and 1,000 cycles of ``reg_clk`` (R14). The RTL does not change.
``c22226a``  The clock tree of the project's own (``flow/clock_tree.tcl``), with the trunk rule of ``458ec53``.
``a7e53ad``  Macro clock leads derived from run 008's macro clock table.
``8a90785``  The ECO routes every net again along its guides.
``2699220``  The ECO's ``shift`` round repairs hold to 10 ps.
===========  ========================================

Known limits
------------

The limits of the views are given in ``doc/integration.rst``: no derates and no minimum clock-to-output in the Liberty models, one nominal SPEF, static IR drop fed at the M9 straps, power at TT over the workload window, and empty SRAM cells in the GDS. The project's other known weaknesses are listed in ``README.md``.
