Early sign-off of the placed stand-in partition
===============================================

``signoff run signoff/wcb_partition.toml --early <placed DEF> --out
build/pnr-scratch/early-part`` was run on the stand-in partition of run 001, placed with the
committed functional SDC. It took 53 s.

===========  ======  =====================================================
check        result  note
===========  ======  =====================================================
lock         PASS    2 of 2
placement    PASS    taps only: all 12,625 cells on rows lie within reach
exceptions   PASS    3 of 3
constrained  PASS    19 of 19
sdc          FAIL    12 of 20
===========  ======  =====================================================

The sdc failures are all of one cause. The limits file has no ``[[timing.port]]`` entry, so
none of the SDC's input delays (0.46 ns at SS), output delays (0.4 ns), drivers
(``BUFx2_ASAP7_75t_R``) or loads (4 fF) in either mode has a budget to be held to::

    fail input_delay/func: cfg_corr_en, ... and 1330 more: no [[timing.port]] gives input_ns
    fail driver/func: ... driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

That is for the sign-off limits, not the layout. The tap rule passed with the floorplan's
taps at a 25 um step and the 0.5 um SRAM halo, so no row piece needed a tap of its own.
