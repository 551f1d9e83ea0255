Own checks on bad input
=======================

Each check that the project writes was run once on an input made to break it,
and failed as it must.

The floorplan and scan check (``make check-floorplan-bad``) turns one receive
buffer to MY and moves it 20 um west into the link band, in a copy of the placed
database under build/check_bad. The check then read::

    FAIL  u_vl_buffer.g_lane\[0\].u_ram.u_macro is MY, R0 planned
    FAIL  3270 cells inside the 2 um macro halos

The placement check of the CI flow (``flow/ci_checks.tcl``) was run on the
placed database with a copy of the func constraints that names a port the
design does not have (``trace_input_missing``). It exited with status 2 and
read::

    [WARNING STA-0366] port 'trace_input_missing' not found.
    FAIL  1 names in the SDC match nothing
    1 checks failed

The Murphi models are held the same way by ``make model-variants``, in which
each of the seven rules as first written must give a counterexample.
