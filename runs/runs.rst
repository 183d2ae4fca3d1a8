Runs
====

One row for each run that decided something. WNS, TNS and hold are at the
slow corner with ideal clocks before the clock tree, 5% OCV derates and the
specification's uncertainty. Overflow and DRC count are blank until global and
detailed routing run. Area is standard-cell area in mm2.

=====  ========  ===============  ============  =========  =========  =========  ========  ===  ======
run    commit    level            stage         WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC  area
=====  ========  ===============  ============  =========  =========  =========  ========  ===  ======
R01    cbbb9f5   both             synthesis     -          -          -          -         -    -
R02    71a9298   tae_collector    placed        +0.203     0.000      -0.636     -         -    0.222
R03a   cbbb9f5   mocoa_tae        placed        -2.843     -38.6      -0.514     -         -    0.517
R03b   86fc356   mocoa_tae        placed        -9.694     -117.2     -0.468     -         -    0.524
R04    49c54e3   mocoa_tae        placed        +0.063     0.000      -0.251     -         -    0.512
R05    5b3d4ef   tae_collector    placed        +0.008     0.000      -0.581     -         -    0.222
R05    5b3d4ef   mocoa_tae        placed        -0.185     -0.478     -0.335     -         -    0.511
=====  ========  ===============  ============  =========  =========  =========  ========  ===  ======

Records: ``r01_taps.rst`` (filter size against the cell budget),
``r02_collector_place.rst``, ``r03_top_place.rst``, ``r04_top_timing.rst``,
``r05_resize.rst``, ``r06_function.rst``, ``r07_collector_cts_trial.rst``,
``r08_scan.rst``.
