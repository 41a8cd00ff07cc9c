Runs
====

Each run that decided something has a record beside this file. Figures at the placement stage are from placement parasitics with ideal clocks at SS, with 5% OCV and 30 ps of setup uncertainty.

=====  ==========  ============================  ========  ===========  =========  ========  =====  ===============
run    commit      stage reached                 WNS (ps)  TNS (ns)     hold (ps)  overflow  DRC    cell area (um2)
=====  ==========  ============================  ========  ===========  =========  ========  =====  ===============
001    8a0b353     synthesis                     -         -            -          -         -      18,365
002    8a0b353     detailed placement            -404      -89.7        -          -         -      21,099
003    7e70906     detailed placement            -3.1      -0.015       -12.7      0         -      21,649
=====  ==========  ============================  ========  ===========  =========  ========  =====  ===============
