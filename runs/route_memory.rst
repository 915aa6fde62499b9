.. ----------------------------------------------------------------------------
.. route_memory.rst  Memory of the detailed router, and the M1 to M2 cuts
.. ----------------------------------------------------------------------------

==================================================
Memory of the detailed router and the rail cuts
==================================================

1. The route stage on a machine without swap
=============================================

``make signoff`` from a clean checkout builds the frozen block through
synthesis, floorplan, placement and the clock tree, and then stops in the
route stage (``flow/flow.mk``, target ``route``) on a machine of 47 GB
without swap: ``flow/scripts/check_memory.sh`` asked for 76 GB of memory and
swap before the router starts, and exits 1. The same check, given this
machine's ``/proc/meminfo`` with its swap line set to 0
(``KITE_MEMINFO=...``)::

   check_memory: detailed routing needs about 76 GB of memory and swap; this
   machine has 47 GB and 0 GB of swap. Add swap (mkswap and swapon on a file
   outside the repository) and run again.

The 76 GB came from the router's peak in every earlier build: 46.7 to 48.9
GB resident with up to 30 GB in swap (``runs/route_base4.rst``, section 5;
``runs/rtl_repairs2.rst``, sections 1 and 12). Without the check, the
kernel stops the router when memory runs out.

2. Where the memory goes
========================

Every trial below read the same global-route database, ``5_1_grt.odb`` of
variant ``base`` of build 10 (the repaired RTL at commit 49b4f38, its grid
with pdngen's default M1 to M2 cuts), ran ORFS's detailed-route step
(``do-5_2_route``) with a copy of it in a scratch variant, and was stopped
early in the first pass. The figures are the router's own (``memory =``
lines of its log) at the start of the pass and at 10% of its 3,784 windows.

.. table:: Detailed-route memory trials on build 10, first pass

   ==============  =======  ===========================================  ========  ========  ========
   Trial           Threads  Change                                       Start MB  10% MB    Growth
   ==============  =======  ===========================================  ========  ========  ========
   mem-base        4        none                                         4,751     20,065    15.3 GB
   mem-mmap        8        glibc mmap threshold fixed at 128 KiB        4,990     20,844    15.9 GB
   mem-jemalloc    4        jemalloc in place of glibc's allocator       3,803     18,915    15.1 GB
   mem-split       8        M1 to M2 via arrays cut into 64-cut arrays   5,235     20,976    15.7 GB
   mem-nov1        8        M1 to M2 vias of the grid removed            4,827     14,855    10.0 GB
   ==============  =======  ===========================================  ========  ========  ========

mem-base went on to 35.5 GB resident just before 20% (sampled from
``/proc``), as place-base4 had (32.2 GB at 20%, ``runs/route_base4.rst``).
The thread count does not change the growth, and neither does the
allocator: the memory is held, not lost to fragmentation.

The router's source (read in the public OpenROAD repository, not in the
installed build) runs each quarter of the windows as one batch of up to
1,024, and writes the batch back only when all its windows are done. Each
window builds a design-rule checker (``FlexGCWorker``) over its box with a
2 um margin, in ``FlexDRWorker::init``, and keeps it until the batch ends.
So the router holds the design-rule view of about a quarter of the die with
the margins, which here is the whole die's area in shapes. The router's
region query counts them::

   M1 shape region query size = 3688697.
   V1 shape region query size = 5437009.

5.0 million of the V1 shapes are the cuts of the grid's M1 to M2 via arrays
(one cut every 36 nm along each of the 2,337 rail segments, 2,140 cuts a
segment on average, up to 9,444). The router already holds each cut as a
shape of its own, so cutting the arrays into short ones (mem-split, with
every cut in its place) changed nothing; removing the cuts (mem-nov1,
436,193 V1 shapes) took a third off the growth.

3. Fewer rail cuts: build 11
============================

``flow/scripts/pdn.tcl`` now joins each M1 rail to its M2 rail by one cut
every 0.54 um (``add_pdn_connect -layers {M1 M2} -cut_pitch {0.54
0.54}``): 334,258 cuts in place of 5,000,816, counted by odb on the
floorplan databases of build 11 and build 10 (V2 to V8 have the same cut
counts in both). A rail carries the current of its cells to the M2 to M5
stacks 5.4 um apart; with a cut every 0.54 um no cell's supply pin is more
than 0.27 um of M1 from a cut.

Build 11 is ``make route`` at commit 759ab8f from build 10's synthesis
(the floorplan stage and every later one ran again, since ``pdn.tcl`` is
an input of the floorplan stage), 8 threads, on this machine of 47 GB with
a 48 GB swap file present. Up to global route it gave build 9's figures
(setup +9.9 ps, hold +7.1 ps after the repairs). The router's region query
held 770,451 V1 shapes and 3,667,784 M1 shapes. Its first pass, with the
router's ``memory =`` lines and the resident set sampled every 30 s from
``/proc`` (``VmHWM``, ``VmSwap``):

.. table:: Build 11, first pass of the detailed route (0.57 um gcells)

   ========  =========  ==========  ===========
   Progress  Minutes    Memory MB   Violations
   ========  =========  ==========  ===========
   start     0          5,067       0
   10%       2.5        15,295      0
   20%       5.1        26,248      0
   30%       7.6        31,254      12,295
   40%       10.8       31,434      12,295
   50%       13.4       34,441      12,295
   60%       17.4       35,699      24,364
   70%       22.2       36,213      24,364
   80%       26.1       42,246      33,400
   end       35.7       44,374      58,614
   ========  =========  ==========  ===========

The router reported a peak of 45,400 MB for the pass; the resident set
reached 46.4 GB at the start of the second pass, with no swap in use, and
the run was stopped there. Build 9, with the dense cuts, had 58,609
violations after its first pass and peaked at 48.9 GB. Each quarter of the
windows holds more than the one before it, since its margins take in the
wires of the windows already routed; the last quarter sets the peak. Fewer
rail cuts took the router from 20.1 to 21.0 GB at 10% of the pass (the
trials on build 10) to 15.3 GB, but its peak only from build 9's 48.9 GB
to about 46 GB, which is still the size of the machine.

4. Coarser gcells for the router
================================

The view that a window keeps is the window and a 2 um margin all round.
With global routing's gcells of 0.57 um a window of 7 gcells is 4.0 um
wide, its view 8.0 um, four times the window's area. With gcells of 1.14
um the window is 8.0 um wide and its view 12.0 um, 2.25 times; a quarter of
the windows then holds 237 views of 144 um2 (34,000 um2) in place of 946
of 64 um2 (60,000 um2).

``flow/scripts/drt_gcells.tcl`` sets the block's gcell grid to
``KITE_DRT_GCELL`` (1.14 um, ``flow/config.mk``) before the router starts,
in the route stage (``drt_pre.tcl``, ORFS's ``PRE_DETAIL_ROUTE_TCL``) and
in every ECO's route (``kite_detailed_route`` in ``drt_retry.tcl``, since
an ECO's incremental global route sets global routing's own grid again).
The guides of global routing stay as they are.

Trial mem-gcell2 ran ORFS's detailed-route step on build 11's global-route
database with the grid at 1.14 um (300 x 151 gcells), first pass only:

.. table:: First pass on build 11 with 1.14 um gcells (mem-gcell2)

   ========  =========  ==========
   Progress  Minutes    Memory MB
   ========  =========  ==========
   start     0          5,536
   10%       4.7        10,565
   20%       9.4        15,955
   ========  =========  ==========

It was stopped at 20% and started again as trial drt-gcell2, the whole
route with the flow's own ``drt_pre.tcl``, so as to see the router's
passes to the end (section 5). Against build 11 on the same database the
growth to 20% fell from 21.2 GB to 10.4 GB, and the first pass ran at
about half the speed.

5. Trial drt-gcell2: the whole route with 1.14 um gcells
=========================================================

Trial drt-gcell2 runs ORFS's detailed-route step (``do-5_2_route``, 8
threads) on a copy of build 11's global-route database in a scratch
variant, with the flow's ``flow/config.mk`` and ``drt_pre.tcl`` at commit
ae0a357, which set the grid to 300 x 151 gcells of 1.14 um. Its first
pass, beside build 11's on the same database (section 3):

.. table:: First pass with 1.14 um gcells (drt-gcell2) and 0.57 um gcells (build 11)

   ========  ===================  ===================  ===========
   Progress  drt-gcell2 MB, min   build 11 MB, min     Violations
   ========  ===================  ===================  ===========
   start     5,637                5,067                0
   10%       10,559, 4.4          15,295, 2.5          0
   20%       15,934, 7.8          26,248, 5.1          0
   30%       18,144, 11.3         31,254, 7.6          9,079
   40%       18,409, 15.8         31,434, 10.8         9,079
   50%       19,389, 19.6         34,441, 13.4         9,079
   60%       20,402, 24.3         35,699, 17.4         18,547
   70%       20,344, 28.7         36,213, 22.2         18,547
   80%       22,732, 34.0         42,246, 26.1         28,886
   90%       22,618, 40.1         42,163, 31.0         28,886
   end       21,332, 46.9         44,374, 35.7         67,090
   ========  ===================  ===================  ===========

The violations column is drt-gcell2's; build 11 ended its first pass with
58,614. The router reported a peak of 23,917 MB for the pass, against
45,400 MB for build 11's, and the resident set (``VmHWM``) reached 24.0 GB
by 20% of the second pass, with no swap in use at any sample. After the
first pass the wires measured 1,483,615 um with 2,061,755 vias
(M2 315,177 um, M4 398,423 um, M5 100,482 um, M6 196,915 um, M7 5,723 um).

Its later passes, against build 9's route on 0.57 um gcells with the
dense rail cuts (``runs/rtl_repairs2.rst``, section 10):

.. table:: Passes of trial drt-gcell2 and of build 9

   ======  ==========================  ========================
   Pass    drt-gcell2 violations, min  build 9 violations
   ======  ==========================  ========================
   0       67,090, 46.9                58,609
   1       8,996, 41.4                 8,175
   2       7,867, 40.3                 5,596
   3       3,689 at 60% of the pass    not recorded
   ======  ==========================  ========================

The router's peak stayed at 26,152 MB (first reached in the second pass),
and no sample showed swap in use. The third pass was still running when
the session ended, so whether the route ends with no violation, in how
many passes and in what time, is not known. The coarser gcells make each
pass slower and left more violations after the second and third passes
than build 9 had; a whole route on them, and the finish, closing stages
and sign-off after it, are the next work.

6. Build 12: the route stage to its end with both changes
=========================================================

Build 12 is ``make route`` at commit 29933b0 (the flow's files are those of
commit ae0a357 but for comments), 8 threads, on this machine of 47 GB with
a 48 GB swap file present. A comment of ``pdn.tcl`` had changed since
build 11, so the floorplan stage and every later one ran again from
synthesis. For most of its detailed route, release 1.1's route stage
(``make route-lp``, 8 threads) ran beside it; the machine then held up to
42 GB in all, and no sample showed swap in use by either router.

Global routing gave build 9's and build 11's figures (setup +9.9 ps, hold
+7.1 ps after the repairs, no overflow). The detailed route ended with no
violation:

.. table:: Passes of build 12's detailed route (1.14 um gcells)

   ====================  ==========  =========
   Pass                  Violations  Minutes
   ====================  ==========  =========
   0                     67,090      53.0
   1                     8,996       46.2
   2                     7,867       36.2
   3                     179         13.7
   4                     6           1.8
   5 (guide tiles)       3           0.1
   6 (guide tiles)       3           0.1
   7 (stubborn tiles)    0           0.8
   ====================  ==========  =========

The first three passes left the same counts as trial drt-gcell2 (section
5) on the same global-route database. The router took 2 h 32 min in all
(build 9, on 0.57 um gcells with the dense rail cuts: 2 h 24 min, 0 after
its sixth pass) and reported a peak of 26,080 MB; the step's peak resident
set was 26.7 GB (``/usr/bin/time``), and none of its 288 samples of
``VmSwap`` was above 0. The wires measure 1,457,095 um with 1,913,111 vias
(M2 302,517 um, M3 456,579 um, M4 399,768 um, M5 95,301 um, M6 198,272 um,
M7 4,656 um). The whole stage, global route included, took 4 h 16 min
with the synthesis, floorplan, placement and tree stages (45.9 min for
global routing, 2 h 44 min for the detailed-route step).

After the route, ``make views-frozen`` at commit 42a8d4b ran the frozen
block's finish, eco-swap, eco-skew and views stages on build 12 (rc 0):
the finish report gave dma_clk setup -10.8 ps (one endpoint) and hold +3.1
ps; eco-swap's 5 threshold-voltage swaps took setup to +17.9 ps, hold
+3.1 ps, with every routed net unchanged; eco-skew's 4 clock-buffer swaps
took the dma_clk late spread at SS from 60.5 to 55.8 ps (target 56.2),
with no cell moved. No ``signoff`` run has been made on it.

Release 1.1's route stage (``make route-lp``, build 5 of variant ``lp``,
8 threads, beside build 12) also ended with no violation, after seven
passes (54,980, 6,709, 6,000, 198, 31, 3, 0), in 1 h 53 min of detailed
routing at a peak of 22.8 GB resident, with no swap in any of its 250
samples; its global route gave setup +28.6 ps and hold -0.1 ps after the
repairs. ``make views-lp`` then ran its finish, eco-swap (setup +20.4 ps,
hold +4.5 ps) and eco-skew stages, and stopped in eco-patch-lp:
``eco_patch: ERROR: net23351: the anchor (41877, 68355) lies on no M3
shape of the net``. The patch list ``flow/patches/lp_skew.txt`` was
written from the earlier routed block, and the new route has other M3
shapes; it has to be written again from this block's own sign-off run.
