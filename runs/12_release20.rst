Release 2.0: all four configurations from a fresh clone
=======================================================

Release 2.0 is the first release of the 900 MHz speed grade, ``margao_vp_900``. Run 19 is ``make -j2 signoff`` in
a fresh clone of commit 70fa2d7 with an empty build folder: it built release 1.0, its ECO (release 1.1), the
metal-only ECO (release 1.2) and the speed grade, and ran ``signoff run`` and the project's own checks on each.
Make's second job let the speed grade's flow run beside the release chain; every stage keeps its fixed thread
count (four, eight in detailed routing), so the overlap changes run time only.

Build
-----

Run 19 started at 19:24 and ended at 21:11, 6,418 s (1 h 47 min) in all: 4,516 s of building and 1,902 s of
sign-off steps. Stage times, in seconds:

==================== ============================================================================================
Build                Stages
==================== ============================================================================================
Release 1.0          synthesis 24, floorplan 48, scan 5, placement 89, mirror 14, clock tree 230, route 1,919,
                     ECO 125, final 45
Release 1.1          patch 58, placement 42, spares 27, route 737, repair 281, final 48
Release 1.2          extraction 24, patch 65, reference 68, timing 76, route 486, final 55
Speed grade          synthesis 25, floorplan 51, scan 6, placement 125, mirror 14, clock tree 404, route 2,222,
                     ECO stage 821, final 51
==================== ============================================================================================

Make's digest checks held each release to its release run, and the speed grade's final database and netlist
equal run 17's byte for byte:

========================================= =========== ===========================================
File                                      SHA-256     Equal to
========================================= =========== ===========================================
build/flow/6_final.odb (1.0)              77b08d53... run 9 (make's check)
build/flow/8_final.odb (1.1)              6503990f... run 10 (make's check)
build/flow/10_final.odb (1.2)             a774c517... run 11 (make's check)
build/flow/10_final.gds (1.2)             5fade44d... run 11 (make's check)
build/grade900/src/build/flow/6_final.odb 6faaf3b8... run 17 (compared after the run)
build/grade900/src/build/flow/6_final.v   f222be3a... run 17 (compared after the run)
========================================= =========== ===========================================

Sign-off
--------

The end of ``make signoff``::

    SIGNOFF PASS margao_vp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS margao_vp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS margao_vp_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS margao_vp_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

    step                     result   seconds
    signoff                  PASS     339
    check_scan               PASS     71
    check_xprop              PASS     19
    check_floorplan          PASS     8
    check_utilization_slvt   PASS     2
    signoff_eco              PASS     344
    check_scan_eco           PASS     72
    check_xprop_eco          PASS     19
    check_floorplan_eco      PASS     8
    check_utilization_slvt_eco PASS     3
    signoff_metal            PASS     457
    check_scan_metal         PASS     75
    check_xprop_metal        PASS     19
    check_floorplan_metal    PASS     8
    check_utilization_slvt_metal PASS     3
    signoff_900              PASS     347
    check_scan_900           PASS     76
    check_xprop_900          PASS     21
    check_floorplan_900      PASS     9
    check_utilization_slvt_900 PASS     2
    signoff: overall PASS

``lock`` is not applicable in a clone that stands alone; in the working tree ``signoff lock`` passed after the
run (0 of 37 locked files missing or changed). ``record`` passed in all four runs against runs/signoff.csv.
Sign-off's figures (103 for release 1.0, 108 for each of the others) equal those of run 11 (releases 1.0 to 1.2)
and run 17 (the speed grade) in all but one each, the bench's simulation time.

The speed grade's own checks on run 19's layout::

    check_scan: PASS 16 chains, 8363 flops, every pattern out after exactly its chain's length
    check_xprop: PASS netlist: no unknown control output after the resets in orders staggered, together
    check_floorplan: utilization at floorplan 52.59% (cells 6189.0, taps 94.7, macros 3745.3 um2 over 19069.2 um2)
    check_floorplan: PASS
    check_utilization_slvt: SLVT share 4.76% of 55997 cells (limit 25%)

(Sign-off's placed cell count is also 55,997. The flow's own count, 55,940 in the runs table, takes masters of
LEF class CORE alone and so leaves out the 29 TIEHIx1 and 28 TIELOx1 cells, of classes CORE_TIEHIGH and
CORE_TIELOW, as a read of the final database showed.)

Release run and hand-off
------------------------

After ``make signoff``, in the same clone, ``signoff run signoff/margao_vp_900.toml --release`` (its own
``--out``, 354 s) ended::

    figures: ... power_mw=42.35 period_ns=1.111 setup_slack_ns=0.009892 hold_slack_ns=0.010995 timed_endpoints=36568 ...
    SIGNOFF PASS margao_vp_900: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make grade900-handoff`` then wrote and read back every view from run 19's final database and sign-off run:

- netlist, SPEF and hand-off SDC in plain OpenSTA, 56,011 instances and 401 ports: ``func`` SS setup +9.9 ps,
  ``func`` FF hold +11.0 ps, ``shift`` SS setup +368.0 ps, ``shift`` FF hold +11.0 ps, as sign-off gave;
- Liberty at SS and FF: 401 ports, each with arcs;
- LEF 171.936 by 114.48 um with 401 signal pins and both supplies; the GDS's box equals the LEF's outline;
- scan table, spare table, pin order and the IR report (1.54% on VDD and 1.51% on VSS at 42.35 mW).

Every hand-off file equals the one that ``make grade900-handoff`` wrote from run 17 but for dates, paths and run
times in logs, and one file: in ``margao_vp_SS.lib`` the arcs of ``scan_en`` stand in another order (its
``cfg_clk`` hold arc first). Parsed, both models hold the same arcs with the same values on all 401 pins. The
Liberty writer's arc order on a pin with arcs to both clocks is therefore not repeatable from one session to the
next; the FF model was equal byte for byte.

Run 20: review findings mended
------------------------------

Commit 73ebc5b, after the release, mended three findings of a read of the speed grade's script changes:
``flow/cts.tcl`` keeps only the macros' x edges and takes each M5 strap pair's centre midway between a VSS strap
and the nearest VDD strap east of it, as found in the database, in place of a 0.072 um literal; ``flow/views.tcl``
and ``scripts/handoff_sdc.tcl`` take the constraints folder from make alone (``HANDOFF_CONSTRAINTS``);
``scripts/ir_summary.py`` reads each macro's power from the limits' ``power.macro_mw`` (``--limits``). Given a
limits file without that table, or no file, ir_summary.py stopped with ``FAIL`` before reading anything else.

Run 20 pulled 73ebc5b into run 19's clone and ran ``make -j2 finish release11 release12 grade900-finish`` (415 s).
Make redid only the two clock-tree stages, whose script had changed; both gave databases equal to run 19's byte
for byte (release 1.0 e41cce20..., speed grade 1796238a...), so no later stage ran, and make's digest checks of
release 1.2 passed. ``make grade900-handoff`` and ``make handoff`` of release 1.2 then ran in the same clone:

- speed grade: every file equal to run 19's hand-off but the SPEF date, the scan log's compiled bench, and
  ``ir/summary.rst``, whose macro sentence now reads "Each SRAM macro counts 1.6875 mW
  (signoff/margao_vp_900.limits.toml, power.macro_mw)". Its SS model equals run 17's byte for byte, and run 19's
  in content, with ``scan_en``'s arcs in the other order;
- release 1.2: every file equal to the working build's hand-off (regenerated after run 18) but dates, run times,
  paths, the same ``summary.rst`` sentence (1.5 mW, signoff/margao_vp.limits.toml), and the SS model, again equal
  in content with ``scan_en``'s arcs in another order; read back with sign-off's slacks (``func`` SS +6.0 ps,
  ``func`` FF hold +8.3 ps).

So the order of ``scan_en``'s arcs in the SS model varies between sessions for both configurations.

Figures
-------

Because every database and GDS equals its earlier run, the figures of run 11 (runs/09_release12.rst), run 10
(runs/08_release11.rst), run 9 (runs/07_clean_rebuild.rst) and run 17 (runs/11_speed_closure.rst), the margin
tables, drop maps, pictures and drc draws of those runs are run 19's too. The README's targets tables give them as
run 19's.

What was not run or not met
---------------------------

- The release run of releases 1.0, 1.1 and 1.2 was not repeated in run 19; their ``--release`` runs are those of
  runs 9, 10 and 11a, on the same layouts.
- ``make handoff`` of release 1.2 was not repeated in run 19 (its database equals run 11's, whose hand-off was
  read back).
- The speed grade's clock-gate enables keep +9.9 ps at sign-off, 0.1 ps under the closure's aim of +10 ps, and
  the writeback copies stand 47 to 60 um from their pins, as in run 17.
