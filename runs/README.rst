Runs
====

One row for each run of the flow that decided something. Times are at the SS corner. A dash means that the stage
was not reached.

==========================  ===========  ==========  =============  ======  ========  =====  ==========  ======================
Run                         Stage        WNS (ps)    TNS (ns)       Hold    Overflow  DRC    Area (um2)  Record
==========================  ===========  ==========  =============  ======  ========  =====  ==========  ======================
Trial placement             placement    -1,035.7    -9,389         --      --        --     54,646      trial_placement.rst
First flow run              placement    -1,187.2    -10,503        --      --        --     57,896      first_flow_placement.rst
==========================  ===========  ==========  =============  ======  ========  =====  ==========  ======================

Area is the placed standard-cell and macro area that OpenROAD reports.
