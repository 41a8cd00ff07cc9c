Runs
====

Each run that decided something has a record beside this file. Figures at the placement stage are from placement parasitics with ideal clocks at SS, with 5% OCV and 30 ps of setup uncertainty. Later stages propagate the clocks.

=====  ==========  ============================  ========  ===========  =========  ========  =====  ===============
run    commit      stage reached                 WNS (ps)  TNS (ns)     hold (ps)  overflow  DRC    cell area (um2)
=====  ==========  ============================  ========  ===========  =========  ========  =====  ===============
001    8a0b353     synthesis                     -         -            -          -         -      18,365
002    8a0b353     detailed placement            -404      -89.7        -          -         -      21,099
003    7e70906     detailed placement            -3.1      -0.015       -12.7      0         -      21,649
004    4d196c8     clock tree (three trials)     +5.1      0            +2.2       -         -      23,148
005    a9ee9a8     detailed route, GDS           -19.6     -0.020       +9.1       0         7      23,354
006    237f74c     ECO, GDS, whole sign-off      -6.6      -0.013       +5.0       0         0      22,983
007    637ae23     ECO again, partial sign-off   -7.9      -0.008       +4.8       0         0      22,988
008    458ec53     detailed route, ECO stopped   +31.5     0            -13.6      0         0      22,651
009    2699220     ECO, GDS, whole sign-off      +15.9     0            +6.3       0         0      22,357
010    e4f04cf     ECO, repair, release run      +29.1     0            +5.0       0         0      22,347
011    4f8bbcf     rebuild, two first passes     +10.3     0            +5.8       0         0      22,308
012    626ee44     clean-clone release run       +10.5     0            +5.7       0         0      22,310
013    506d63b     spares, ECO, 2 first passes   +10.5     0            +7.3       0         0      22,524
014    f7a7de9     clean-clone release run       +10.5     0            +7.3       0         0      22,524
015    98b51f5     metal change, first pass      +11.1     0            +7.3       -         0      22,524
016    38b7115     clean-clone release run       +11.1     0            +7.3       -         0      22,524
017    16af91a     rebuild, first pass           +11.3     0            +3.3       0         0      22,672
018    fcd37ea     ECO func round, replaced      +4.2      0            +2.1       0         0      -
019    5696ade     GDS, over utilization, skew   +5.7      0            +7.3       0         0      25,714
020    f137399     GDS, first pass running       +16.5     0            +7.7       0         0      25,659
=====  ==========  ============================  ========  ===========  =========  ========  =====  ===============

Run 004's figures are the flow trial's, on placement parasitics. Run 005's setup and hold are from global route, before detailed routing, and its DRC column counts the router's markers. The whole sign-off run of run 005 is in its record. Run 006's setup and hold are the sign-off run's on the final database after the ECO (SPEF), and its DRC column counts the router's markers after the ECO; its cell area is the layout check's standard-cell area. Run 007 redid only the stages from the ECO on, and its figures are those of a partial sign-off run (see its record). Run 008's figures are a partial sign-off run's on its routed database before the ECO, which stopped. Run 009's are its whole sign-off run's on the final database (``make signoff``), and its cell area is the sign-off run's standard-cell area. Run 010 redid the stages from the ECO on, with the clock tree in SLVT and a routing repair stage; its figures are its release run's (``make signoff`` with ``--release``), and its DRC column counts the sign-off routing check's markers. Run 011 rebuilt every stage from synthesis with the memory clock gates and the SLVT tree; its figures are its first pass's (``make signoff`` with ``--record``), which failed three checks, and its second first pass, after the fixes, passed (see its record). Run 012 is release 1.1's release run: a clean clone of ``626ee44`` built from synthesis in an empty build folder by ``make signoff`` with ``--release``; its figures are that sign-off run's. Run 013 adds the spare cells of release 1.2 and rebuilt the layout from the spare stage; after six versions of the ECO's func round (see its record), its first pass (``make signoff`` with ``--record`` at ``c908079``) failed ``electrical`` on three slews at SS, so its figures were not committed; the figures in the table are its second first pass's, at ``506d63b`` after the shift round mended those slews, which passed and whose figures ``f7a7de9`` committed to ``runs/signoff.csv``. Run 014 is release 1.2's release run: a clean clone built from synthesis in an empty build folder (its flow through detailed routing at ``506d63b``, the rest by ``make signoff`` with ``--release`` at ``f7a7de9``, with the same flow inputs; see its record); its figures are that sign-off run's. Run 015 is release 1.3's first pass: ``REPORT_MASK`` and the new ``ID`` as a metal-only change on release 1.2's database, which ``make`` rebuilt unchanged (its ``final.odb`` equals run 014's); its figures are that sign-off run's on ``signoff/radar_detector_eco.toml``, and its overflow column is empty because the change routes incrementally. Run 016 is release 1.3's release run: a clean clone built release 1.2's base from synthesis in an empty build folder at ``30abdf0`` (``make final``), and ``make signoff`` with ``--release`` at ``38b7115``, whose commits after ``30abdf0`` change no input of the base's stages, made the patched copy, its synthesis and the metal change and signed it off; its figures are that sign-off run's on ``signoff/radar_detector_eco.toml``. Run 017 lays out release 1.4's mended RTL from synthesis in a clean clone with an empty build folder (its stages through the routing repair on the flow inputs of ``daa8fab``, and the setup swap, which ``16af91a`` adds after the routing repair, and the stages after it at ``16af91a``); its figures are its first pass's (``make signoff`` with ``--record``), and its cell area is that sign-off run's standard-cell area. Run 018 lays out release 1.5's first RTL from synthesis in a clean clone with an empty build folder at ``fcd37ea``; it ran through the ECO's func round, and its figures are a timing session's on that round's database and SPEF (setup at SS, hold at FF, mode ``func``) and the router's markers. Run 019 replaces it with the RTL at ``5696ade`` and ran to GDS, over the floorplan utilization and core skew targets; its setup and hold are the flow's final report on the extracted final database, its DRC column counts the router's markers, and its cell area is the layout check's standard-cell area. Run 020 lays out release 1.5's RTL with the mended prefix decision in release 1.5's outline, from synthesis in a clean clone with an empty build folder at ``f137399``; it reached GDS, and its figures are the flow's final report on the extracted final database, the router's markers after the shift round and ``scripts/layout_checks``'s standard-cell area, because its first pass had not finished at its record.
