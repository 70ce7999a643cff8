Runs
====

Each row is one run of the flow at full size (VQ_DEPTH 32, 14 macros; VQ_DEPTH 24 for the derivative from run
21). Setup slack is at SS (0.63 V, 100 C) with 5% OCV and 35 ps of uncertainty, hold at FF. Area is standard-cell
area after the stage. A dash means the stage did not produce the figure. The records below the table give the
cause and fix of each run that decided something.

===== ========= ============== ========= ========== ======== ========== ====== ========= ================
Run   Commit    Stage reached  WNS (ps)  TNS (ps)   Hold     Overflow   DRC    Cells     Record
===== ========= ============== ========= ========== ======== ========== ====== ========= ================
1     draft RTL placement      -124.7    -9,989     -        -          -      44,940    `placement`_
2     eb8d9ca   placement      -234.8    -451,154   -        -          -      47,335    `placement`_
3     6d29fe1   clock tree     -24.5     -368       -        -          -      55,362    `placement`_
4     4350196   global route   -15.7     -1,261     +19.5    ~71,000    -      61,452    `global route`_
5     62797dc   route, fill    -46.7     -1,360     +5.6     0          0      54,628    `first sign-off`_
6     0ea5dac   global route   +0.1      0          +20.0    0          -      55,145    `reworked grid`_
7     d0cf9c1   route, ECO     +8.7      0          +9.2     0          41     54,509    `routed sign-off`_
8     4c409b2   route, ECO     +8.5      0          +9.5     0          0      54,509    `routed sign-off`_
8a    2e72170   route, ECO     +5.9      0          +7.6     0          0      54,509    `clean rebuild`_
8b    c16051e   route, ECO     +5.9      0          +7.6     0          -      54,509    `clean rebuild`_
9     85d5a23   route, ECO     +5.9      0          +7.6     0          0      54,509    `clean rebuild`_
10a   d17a154   1.1 ECO        +6.0      0          +7.6     0          0      54,904    `release 1.1`_
10    d17a154   1.1 ECO        +6.0      0          +7.6     0          0      54,904    `release 1.1`_
11a   970fedf   1.2 metal ECO  +6.0      0          +8.3     0          0      54,904    `release 1.2`_
11    970fedf   1.2 metal ECO  +6.0      0          +8.3     0          0      54,904    `release 1.2`_
12    351ca57   1.0 to 1.2     +6.0      0          +8.3     0          0      54,904    `speed baseline`_
13    8ff17a5   900 routed     -8.6      -18.9      +12.9    0          -      54,995    `speed baseline`_
14    d1980bf   900 clock tree -1.3      -1.3       +19.9    -          -      54,542    `speed closure`_
15    817b24b   900 clock tree -1.3      -1.3       +19.9    -          -      54,496    `speed closure`_
16    817b24b   1.0 to 1.2     +6.0      0          +8.3     0          0      54,904    `speed closure`_
17    ed9bb3c   900 route, ECO +9.9      0          +11.0    0          0      55,940    `speed closure`_
18    ed9bb3c   1.0 to 1.2     +6.0      0          +8.3     0          0      54,904    `speed closure`_
19    70fa2d7   1.0 to 1.2,    +9.9      0          +11.0    0          0      55,940    `release 2.0`_
                900
20    73ebc5b   1.0, 900 clock -          -          -        -          -      -         `release 2.0`_
                tree
21    7acf64f   q24 route      -11.0      -11.0      +9.5     0          0      -         `release 3.0`_
22    7acf64f   q24 route, ECO +24.4      0          +11.4    0          0      46,991    `release 3.0`_
23    bd85174   1.0 to 1.2,    +24.4      0          +11.4    0          0      46,991    `release 3.0`_
                900, q24
24    bd85174   q24 route, ECO +24.4      0          +11.4    0          0      46,991    `release 3.0`_
===== ========= ============== ========= ========== ======== ========== ====== ========= ================

The cell counts of runs 1 and 2 are synthesized counts, and those of runs 3 and 4 are after placement and after
the clock tree. Run 4's timing is the clock-tree stage's, since global routing was stopped. Run 5's figures are sign-off's,
on the extracted layout at SS and FF. Its RTL is the working copy of 07:30, just before commit 32cd227. Run 6 was
stopped in detailed routing. Runs 7 and 8 are built from the committed RTL (32cd227); their figures are
sign-off's, and their DRC column counts the deck's markers in sign-off's 44 windows. Run 8 was signed off
(SIGNOFF PASS) but built from checkpoints carried across commits. Runs 8a, 8b and 9 were built from fresh clones
with empty build folders: 8a rebuilt run 8's flow and found one flop mirrored differently, 8b the flow with
mirroring in its own stage (stopped after the flow; its figures are the flow's own), and run 9, the release run
of 1.0, equals 8b byte for byte. Runs 10a and 10 build release 1.1, the ECO on run 9's database: 10a in the
working build folder, with run 9's release 1.0 stages, and 10 from a fresh clone. Runs 11a and 11 build release 1.2, the metal-only
ECO on release 1.1's database: 11a in the working build folder, and 11 from a fresh clone. Run 12 rebuilt the
release chain from a fresh clone after shared flow scripts changed, and its final databases and GDS equal runs 9,
10 and 11 byte for byte, so their figures stand. Run 13 is the 900 MHz speed grade's baseline, routed as it stands:
its timing is sign-off's at 1.111 ns on the routed database, before the ECO stage, which stopped on one net's
slew. Runs 14 and 15 built the speed grade's RTL patch, and run 15 also a reworked grid, and both were stopped
in detailed routing; their figures are the flow's after the clock tree. Run 16 rebuilt the release chain from a
fresh clone after the shared scripts changed again, with all three digests equal. Run 17 is the speed grade from
a clean build folder, signed off (SIGNOFF PASS, also with ``--release``); its figures are sign-off's. Run 18
rebuilt the release chain from a fresh clone of the last flow change, with all three digests equal. Run 19 is
release 2.0: ``make -j2 signoff`` from a fresh clone of 70fa2d7 built all four configurations and signed each off;
its release databases and GDS equal runs 9, 10 and 11 and its speed grade equals run 17 byte for byte, so its row
gives the speed grade's figures (release 1.2's are run 11's: +6.0 ps, +8.3 ps, 54,904 cells). Run 20 rebuilt, in
run 19's clone, the two clock-tree stages whose script a later commit changed; both databases equalled run 19's
byte for byte, so no later stage ran and the figures stand. The cell column of runs 17 and 19 is the flow's count of
LEF class CORE cells; sign-off's placed count, 55,997, also holds 29 TIEHIx1 and 28 TIELOx1 cells. Runs 21 to 24
build the derivative with a 24-entry validation queue, ``margao_vp_q24``, on its 162 x 108 um outline. Run 21
reached detailed routing and its ECO stage was stopped on reroute shorts; its figures are the flow's after
detailed routing. Run 22, with a slew margin of 35% at global route, is signed off (SIGNOFF PASS); its figures are
sign-off's and its cell column sign-off's placed count. Both ran at eight threads: run 21 on the files of 7acf64f
without the slew margin, run 22 on 7acf64f. Run 23 is release 3.0: ``make -j3 signoff`` from a fresh clone of
bd85174 built all five configurations and signed each off; its release databases and GDS equal runs 9, 10 and 11
and its speed grade run 19, so its row gives the derivative's figures. Run 24 rebuilt the derivative at four
threads in the working build beside run 23, with a final database equal to run 23's byte for byte.

.. _placement: 01_placement.rst
.. _global route: 02_global_route.rst
.. _first sign-off: 04_first_signoff.rst
.. _reworked grid: 05_reworked_grid.rst
.. _routed sign-off: 06_routed_signoff.rst
.. _clean rebuild: 07_clean_rebuild.rst
.. _release 1.1: 08_release11.rst
.. _release 1.2: 09_release12.rst
.. _speed baseline: 10_speed_baseline.rst
.. _speed closure: 11_speed_closure.rst
.. _release 2.0: 12_release20.rst
.. _release 3.0: 13_release30.rst

Floorplan-time static drop, with an estimated 50 mW (21 mW in the macros): see `03_floorplan_ir.rst`_.

.. _03_floorplan_ir.rst: 03_floorplan_ir.rst
