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
=====  ========  ===============  ============  =========  =========  =========  ========  ===  ======

Records: ``r01_taps.rst`` (filter size against the cell budget),
``r02_collector_place.rst``, ``r03_top_place.rst``.
