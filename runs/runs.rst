.. ===========================================================================
.. runs.rst
.. Table of implementation runs
.. ===========================================================================

==================
Tilapia-GEMV runs
==================

Every run that decided something is listed below, with the commit that it
built and its record. Setup slack is at the slow corner (SS) and hold slack at
the fast corner (FF), both with 5% derates and the clock uncertainty. Slack
before the clock tree is taken with ideal clocks, so hold there is only a
guide. Areas count standard cells without taps, fill or macros. DRC is the
detailed router's own count until the sign-off deck has run on the GDS.
Rows at the sign-off stage give the sign-off command's slack on its own
extraction (the tile of run 4 from its timing checks alone); other rows
give the flow's.

===  =======  ==============  ============  ========  ========  =========  ========  ===  ==========
Run  Commit   Level           Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
===  =======  ==============  ============  ========  ========  =========  ========  ===  ==========
1    64d0f90  gemv_partition  placement     +103.8    0         -13.5      --        --   3,230.7
1    64d0f90  gemv_tile       placement     +266.6    0         -9.3       --        --   1,788.3
2    e59e8ff  gemv_partition  placement     +102.7    0         -9.5       --        --   3,512
2    e59e8ff  gemv_partition  clock tree    +23.2     0         +8.4       --        --   3,840
2    e59e8ff  gemv_partition  global route  +20.7     0         +10.0      0         --   3,843
2    e59e8ff  gemv_partition  routed        +25.5     0         +5.6       0         0    3,843
3    62d77b8  gemv_partition  sign-off      +25.5     0         +4.5       0         0    3,843
4    62d77b8  gemv_partition  sign-off      +35.6     0         +5.9       0         0    3,838
4    62d77b8  gemv_tile       sign-off      +142.7    0         -3.1       0         0    2,247
5    a7bfb2a  gemv_partition  sign-off      +30.0     0         +1.5       0         0    3,827
5    a7bfb2a  gemv_tile       routed        +34.7     0         -15.4      0         0    2,307
6    13c0b2f  gemv_tile       sign-off      +104.4    0         -2.2       0         0    2,407
7    fd1c310  gemv_tile       ECO, routed   +30.1     0         +0.4       0         0    2,418
7    fd1c310  gemv_tile       sign-off      +45.3     0         +0.4       0         0    2,418
8    788b056  gemv_tile       ECO, routed   +30.1     0         +0.9       0         0    2,419
9    fcd0fe1  gemv_partition  sign-off      +30.0     0         +1.5       0         0    3,826
9    fcd0fe1  gemv_tile       ECO, routed   +24.1     0         +8.3       0         0    2,319
9    fcd0fe1  gemv_tile       sign-off      +68.0     0         +7.7       0         0    2,319
10   3d27f99  gemv_partition  sign-off      +30.0     0         +1.5       0         0    3,826
10   3d27f99  gemv_tile       ECO, routed   +22.8     0         +8.0       0         0    2,287
10   3d27f99  gemv_tile       sign-off      +68.0     0         +8.0       0         0    2,287
11   33e97df  gemv_partition  sign-off      +30.0     0         +1.5       0         0    3,826
11   33e97df  gemv_tile       sign-off      +68.0     0         +8.0       0         0    2,287
11   3b8a29c  revision B      ECO, routed   +22.1     0         +8.0       0         0    2,294
11   2f2a913  revision B      ECO, routed   +22.1     0         +8.0       0         0    2,300
12   39b5326  revision B      ECO, routed   +22.2     0         +8.0       0         0    2,300
12   b5572d4  revision B      sign-off      +53.4     0         +8.0       0         0    2,300
13   10fef15  gemv_partition  sign-off      +30.0     0         +1.5       0         0    3,826
13   10fef15  gemv_tile       ECO, routed   +22.8     0         +8.0       0         0    2,287
13   6ddd87d  revision B      ECO, routed   +17.8     0         +8.0       0         0    2,305
13   6ddd87d  revision B      sign-off      +55.2     0         +8.0       0         0    2,305
14   8b33b10  gemv_partition  sign-off      +30.0     0         +1.5       0         0    3,826
14   8b33b10  revision B      ECO, routed   +17.8     0         +8.0       0         0    2,305
14   8b33b10  revision B      sign-off      +55.2     0         +8.0       0         0    2,305
===  =======  ==============  ============  ========  ========  =========  ========  ===  ==========

Release 1.0 is commit 33e97df. In run 11 it was rebuilt by a clean
``make signoff``, and revision B was run as an ECO on that rebuild's final
tile, at 3b8a29c on release 1.0's partition views and at 2f2a913 on the
corrected ones. Revision B's ECO rows give the flow's figures on its own
extraction. In run 12 the ECO's route ran in rounds until the router's
checker found no fault on a rerouted net, and revision B was judged by
sign-off on the same rebuild. In run 13 release 1.0 was rebuilt in an empty
working build from the files of commit 10fef15, whose release 1.0 sources
and scripts are those of 33e97df, and revision B, with its two RTL mends,
was run as an ECO on it and judged by sign-off. Run 14 is a clean ``make signoff``
of commit 8b33b10, whose databases equal run 13's, with the release run of
revision B beside it.

The records are:

* run 1: ``001_first_placement.rst``
* run 2: ``002_partition_routed.rst``
* run 3: ``003_first_signoff.rst``
* runs 4 and 5: ``004_partition_pass_tile_routed.rst``
* runs 6 to 8: ``005_tile_eco_signoff.rst``
* run 9, the clean ``make signoff``: ``006_closure_clean_run.rst``
* run 10, the closing clean run and the release: ``007_hold_recovery_release.rst``
* run 11, the rebuild of release 1.0 and revision B as an ECO on it: ``008_revision_b_eco.rst``
* run 12, revision B routed in rounds, judged by sign-off and handed off: ``009_revision_b_signoff.rst``
* run 13, revision B with the BIST hold and the TAP sender reset: ``010_revision_b_mends.rst``
* run 14, the clean ``make signoff`` of both revisions and release 1.1: ``011_revision_b_clean_run.rst``
