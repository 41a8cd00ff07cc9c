Radar detector release notes
============================

Release 1.1, in preparation
---------------------------

Release 1.1 cuts the power of release 1.0 by at least a tenth, to at most 141.5 mW at TT over the workload window, without changing the function: the bench and its cases are those of release 1.0. It is not released yet: its first pass (run 011, ``runs/011-power.rst``) ended ``SIGNOFF FAIL`` on three checks that later commits mend, and neither a second pass nor the clean-clone release run has been made.

===========  ========================================
commit       change
===========  ========================================
``1941cf9``  Each memory wrapper gates the macro's clock with its enable (the kit's memory Liberty charges 1.345 pJ on every clock edge whatever ``ce_in`` holds).
``4f8bbcf``  The clock tree is built in SLVT at the clock-tree stage, and the scheduled macro branch feeds each memory's clock gate.
``6f31cd7``  The ECO's ``shift`` round mends slew and capacitance too.
``a7068ce``  The routing repair stage checks the whole die and takes its nets from the markers.
===========  ========================================

Power by group in mW at TT over the workload window (``power_mw`` and its groups from ``signoff``):

=================  =================  ==========================
group              release 1.0 (010)  release 1.1 first pass (011)
=================  =================  ==========================
macros             80.5               37.1
sequential         34.6               34.7
combinational      22.9               23.6
clock              19.3               19.4
total              157.3              114.8
=================  =================  ==========================

The macro figure holds the specification's fixed 26.8 mW for the static drop in both releases.

Release 1.0
-----------

Release 1.0 of ``radar_detector`` is the block at commit ``e4f04cf``, signed off by ``signoff run signoff/radar_detector.toml -j 8 --release`` on the layout that ``make signoff`` built from that commit (run 010, ``runs/010-release.rst``). ``make signoff`` ran with ``SIGNOFF_FLAGS=--release``, so its sign-off run is the release run, and it compared its figures with ``runs/signoff.csv`` as recorded by run 010's first pass. It goes to chip integration with the views listed in ``doc/views_manifest.rst`` and with the integration notes (``doc/integration.rst``).

**Release 1.0 meets the release bars.** The release run ended ``SIGNOFF PASS``: 29 checks passed, none failed, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. ``record`` compared 20 figures with ``runs/signoff.csv`` within 2%. The project's own checks on the same database pass (see below).

================  ==============================================================
item              release 1.0
================  ==============================================================
commit            ``e4f04cf`` (flow, RTL, bench, constraints and sign-off configuration); later commits change records, documents, and the generated macro clock table and views manifest
release run       run 010, ``SIGNOFF_FLAGS=--release SIGNOFF_RUN=010 make signoff``
sign-off command  ``signoff run signoff/radar_detector.toml -j 8 --release``
verdict           ``SIGNOFF PASS``
pending rows      none
views             written from the release database by ``make views``, all 26 steps passing (``doc/views_manifest.rst``)
================  ==============================================================

What is signed off
------------------

Only a whole ``signoff`` run with the verdict ``SIGNOFF PASS`` signs the block off. The table gives the release run's result for each check (run 010, ``report.json`` of ``build/signoff/full``).

===============  ========  ============================================================
check            status    what failed
===============  ========  ============================================================
``lock``         pass      -
``design``       pass      -
``bench``        pass      -
``coverage``     pass      -
``mutants``      pass      -
``gatesim``      pass      -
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
``record``       pass      -
===============  ========  ============================================================

Misses
------

``signoff/pending`` is empty at the release commit. The release run failed no check and no own check missed. Run 009's two misses were closed in run 010: bench run ``scanmode`` on the final netlist (a bench fault: the monitors judged scan data as traffic) and the insertion delay (360.5 ps, now 309.4 ps with the clock tree in SLVT). The remaining weaknesses are listed in ``README.md``.

Main figures
------------

=======================================  ===========================  ============  ===
figure                                   report key                   value         run
=======================================  ===========================  ============  ===
setup slack, worst mode and corner       ``setup_slack_ns``           +29.1 ps      010
hold slack, worst mode and corner        ``hold_slack_ns``            +5.0 ps       010
mean clock arrival at the registers, SS  ``clock_latency_ns``         262.7 ps      010
clock skew                               ``clock_skew_ns``            46.3 ps       010
port-register offset from the mean       ``port_skew_ns``             24.8 ps       010
clock-pin slew at TT                     ``clock_slew_ps``            44.6 ps       010
wire length                              ``wire_length_um``           987,351 um    010
router markers                           ``router_violations``        0             010
DRC markers                              ``drc_violations``           0             010
die area                                 ``die_area_um2``             71,440 um2    010
utilization                              ``utilisation_pct``          54.7%         010
synthesized cells                        ``synth_cells``              137,823       010
registers                                ``registers``                25,618        010
power at TT over the workload window     ``power_mw``                 157.3 mW      010
static IR drop, worse rail               ``ir_drop_pct``              2.26%         010
line coverage                            ``lines_percent``            99.5%         010
branch coverage                          ``branches_percent``         99.4%         010
mutants caught, all                      ``mutants_percent``          93.3%         010
mutants caught, control                  ``control_mutants_percent``  95.0%         010
ingress beats in the workload window     ``bench_ingress_beats``      5,530         010
dropped beats                            ``bench_dropped_beats``      0             010
least idle array cycles in a batch       ``bench_array_idle_cycles``  324           010
=======================================  ===========================  ============  ===

The project's own checks on run 010's final database: core skew 52.3 ps and insertion delay 309.4 ps at SS (at most 80 and 350 ps), hold buffers 3.46% of the cell area, final utilization 54.74%, SLVT 11.0%, scan chains 3,201 to 3,202 flops with the shift simulation passing, the four-state reset simulation passing, and the macro clock table closed in both modes at SS and FF (``doc/macro_clock_table.rst``).

Hand-off views
--------------

The views of run 010's release database were written by ``make views VIEWS_RUN=010 VIEWS_REPORT=build/signoff/full/report.json`` (``scripts/write_views``), and all 26 steps passed in 733 s. Their manifest is ``doc/views_manifest.rst``, a copy of the one the script left in the views folder, which ties the database, the GDS and both SDC files to the inputs of the release run. The large views are built, not committed.

Changes in this release
-----------------------

Since run 007, the last layout before them, the design takes in these changes, all in run 010's database.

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
``4d134ea``  Bench run ``scanmode`` judges each chain's step and the monitors stand aside while the chains shift (run 009's ``gatesim`` miss).
``67e608c``  The ECO puts the clock tree's buffers and gates in SLVT: insertion delay 309.4 ps at SS, against run 009's 360.5 ps.
``e4f04cf``  A routing repair stage routes again the nets of run 010's first-pass routing marker (with ``4453bca``).
===========  ========================================

Known limits
------------

The limits of the views are given in ``doc/integration.rst``: no derates and no minimum clock-to-output in the Liberty models, one nominal SPEF, static IR drop fed at the M9 straps, power at TT over the workload window, and empty SRAM cells in the GDS. The project's other known weaknesses are listed in ``README.md``.
