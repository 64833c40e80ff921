Nueces-CSC runs
===============

One row per run that decided something. Figures are from the run named in the
first column; the records beside this file give the cause and the fix.

============================ ============== ======== ========= ========= ========== ========= =========== ==================
run                          stage reached  WNS ns   TNS ns    hold ns   overflow   DRC       cells       area um2
============================ ============== ======== ========= ========= ========== ========= =========== ==================
synth-taps12                 synthesis      -1.21 e  n/a       n/a       n/a        n/a       42,103      1,661,491
synth-taps8                  synthesis      -1.22 e  n/a       n/a       n/a        n/a       40,987      1,629,021
============================ ============== ======== ========= ========= ========== ========= =========== ==================

An "e" marks a synthesis estimate, not a timed layout. Areas include the
1,015,314 um2 of macros.
