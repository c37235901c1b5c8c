Runs
====

Every run that decided something, newest last. Slacks in ps at SS with 5% derates (ideal clocks before the clock tree),
hold at FF, overflow from global routing, DRC from the router's checker, area as standard-cell area. A dash is a figure
that the stage does not give.

============================== ========== ============ ========= ============ ====== ======== ======== ============ =========
Run                            Commit     Stage        WNS       TNS          Hold   Overflow DRC      Cell area    Record
============================== ========== ============ ========= ============ ====== ======== ======== ============ =========
channel synthesis, depth 8     8303d79+   synthesis    -         -            -      -        -        1,654 um2    01
channel synthesis, depth 12    8b3beb4    synthesis    -         -            -      -        -        1,870 um2    01
channel place, first           8b3beb4    placement    -39.9     -8,244.9     -      0        -        2,087 um2    02
channel place, PHY band limit  0afd0f5    placement    0.0       0.0          -      0        -        2,090 um2    02
top place, three attempts      f7ad44d    legalization failed                                                      03
top place                      0afd0f5    placement    -429.8    -801,806.6   -      -        -        10,651 um2   04
============================== ========== ============ ========= ============ ====== ======== ======== ============ =========
