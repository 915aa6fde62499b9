.. ----------------------------------------------------------------------------
.. runs.rst  Table of Kite-DMA flow runs
.. ----------------------------------------------------------------------------

=====================
Kite-DMA flow runs
=====================

Each run of the flow that decided something is listed below with its record.
Setup and hold are the worst ``dma_clk`` slacks at SS and FF, before the
clock tree, in ps, and TNS the total negative setup slack (ns in the
placement_full.rst runs, ps in the others). Overflow is the weighted
congestion of global placement.
Runs after the clock tree use propagated clocks; overflow there is that of
global routing. The routed row gives the project's final report with the
extracted parasitics (not ``signoff``'s figures), and DRC the router's
violation count after its last pass.

.. table:: Runs

   ================  ====================  ==========  =========  ========  ======  ========  ===  ==========  ========================
   Run               Netlist               Stage       WNS        TNS       Hold    Overflow  DRC  Area (um2)  Record
   ================  ====================  ==========  =========  ========  ======  ========  ===  ==========  ========================
   synth-full-1407   complete RTL          synthesis                                               27,491      synthesis_first_full.rst
   ci-full-1         complete RTL          GP failed                                               26,511      synthesis_first_full.rst
   place-stand-in-1  three units stood in  placement   78.2       0         -8.6    1.082          14,068      placement_first.rst
   ci-stand-in-2     three units stood in  global                                   1.079                      placement_first.rst
   place-stand-in-3  three units stood in  placement   81.4       0         -18.9   1.078          14,096      placement_first.rst
   synth-full16      complete, 16 entries  synthesis                                               26,247      placement_full.rst
   place-full16      complete, 16 entries  placement   -304.0     -15.2     -17.3   1.036          28,370      placement_full.rst
   synth-base        complete, 32 entries  synthesis                                               26,771      placement_full.rst
   place-base1       complete, 32 entries  placement   -56.5      -18.6     -17.1   1.047          28,919      placement_full.rst
   place-base2       reset stages          placement   -36.3      -4.3      -17.0                              placement_full.rst
   place-base3       synchronizers fixed   placement   -286.2     -173.2    -16.2   1.071          29,017      placement_full.rst
   place-base4       timing fixes          placement   -32.0      -764.0    -17.2   1.031          29,119      placement_full.rst
   place-base4       timing fixes          CTS         0.0        0         -54.5                              route_base4.rst
   place-base4       timing fixes          global      +2.9       0         +1.2    0                          route_base4.rst
   place-base4       timing fixes          DR stopped                                                          route_base4.rst
   place-base4       timing fixes          routed      +9.2       0         -10.1   0         0    30,718      route_base4.rst
   place-base4       closing ECO           routed      +1.2       0         +6.3    0         0                route_base4.rst
   place-base5       grid, tree, restitch  placement   -17.3      -83.7     -16.6   1.084          29,129      route_base5.rst
   place-base5       grid, tree, restitch  CTS         0.0        0         -1.8                               route_base5.rst
   place-base5       grid, tree, restitch  global      +0.1       0                 0                          route_base5.rst
   place-base5       grid, tree, restitch  routed      -38.9      -738.3    -7.4    0         0    30,724      route_base5.rst
   place-base5       closing ECO           DR stopped                                                          route_base5.rst
   place-base6       slew margins, macro   placement   -13.5      -65.2     -16.6                  29,148      route_base6.rst
   place-base6       slew margins, macro   CTS         -0.7       -0.7      -1.8                               route_base6.rst
   place-base6       slew margins, macro   global      +0.4       0                 0                          route_base6.rst
   place-base6       slew margins, macro   routed      -40.7      -1632     -1.7    0         0    30,783      route_base6.rst
   place-base7       repairs at global     placement   -13.5      -65.2     -16.6                  29,148      route_base7.rst
   place-base7       repairs at global     CTS         -0.7       -0.7      -1.8                               route_base7.rst
   place-base7       repairs at global     global      +26.1      0         +5.2    0                          route_base7.rst
   place-base7       repairs at global     routed      -11.4      -57.2     +8.5    0         0    31,100      route_base7.rst
   place-base7       threshold swaps       routed      +23.3      0         +8.5    0         0    31,100      route_base7.rst
   place-base7       slew buffers          routed      +17.4      0         +8.5    0         0    31,106      route_base7.rst
   place-base7       clock leaf swaps      routed      +17.4      0         +8.5    0         0    31,106      route_base7.rst
   kit-update ECO    kit update on skew    routed      -14.6      -444.9    +7.2    0         0    31,330      eco_kit_skew7.rst
   kit-update ECO    setup swaps           routed      +3.0       0         +7.2    0         0    31,330      eco_kit_skew7.rst
   lp (build 2)      clock gates, kit      global      +30.1      0         +7.4    0                          lp_build2.rst
   lp (build 2)      stock rules (error)   routed      +22.9      0         +4.9    0         0    28,207      lp_build2.rst
   lp (build 2)      generated rules       routed      -6.5       -6.5      +6.0    0         0    28,207      lp_eco1.rst
   lp_eco            closing ECO           routed      +33.5      0         +5.4    0         0    28,209      lp_eco1.rst
   lp_eco_gate       clock gates ICGx4     routed      +29.2      0         +5.3    0         0    28,209      lp_eco1.rst
   lp (build 3)      repaired RTL          global      +35.4      0         +15.0   0                          rtl_repairs1.rst
   lp (build 3)      repaired RTL          routed      -0.6       -0.6      -2.8    0         0    28,140      rtl_repairs1.rst
   base (build 8)    repaired RTL          global      +9.9       0         +7.1    0                          rtl_repairs1.rst
   lp (build 4)      repaired RTL          global      +35.4      0         +15.0   0                          rtl_repairs2.rst
   lp (build 4)      repaired RTL          routed      -5.3       -6.4      -3.5    0         0    28,140      rtl_repairs2.rst
   lp_swap           setup, hold swaps     routed      +20.8      0         +3.8    0         0    28,140      rtl_repairs2.rst
   lp_skew           clock leaf swaps      routed      +20.8      0         +3.8    0         0    28,140      rtl_repairs2.rst
   lp_skew_patch     M3 patch              routed      +20.8      0         +3.8    0         0    28,140      rtl_repairs2.rst
   lp_resize         clock gate ICGx4      routed      +20.8      0         +3.8    0         0    28,140      rtl_repairs2.rst
   base (build 9)    repaired RTL          global      +9.9       0         +7.1    0                          rtl_repairs2.rst
   base (build 9)    repaired RTL          DR stopped                                                          rtl_repairs2.rst
   base (build 9)    repaired RTL          routed      -11.6      -22.2     +2.9    0         0    31,050      rtl_repairs2.rst
   base_swap         setup, hold swaps     routed      +15.0      0         +4.8    0         0    31,050      rtl_repairs2.rst
   base_skew         clock leaf swaps      routed      +15.0      0         +5.5    0         0    31,050      rtl_repairs2.rst
   eco (build 9)     kit update on skew    routed      -28.3      -356.9    +9.4    0         0    31,275      rtl_repairs2.rst
   eco_setup         setup swaps           routed      +3.4       0         +9.4    0         0    31,275      rtl_repairs2.rst
   base (build 10)   repaired RTL          DR trials                                                           route_memory.rst
   base (build 11)   rail cuts 0.54 um     global      +9.9       0         +7.1    0                          route_memory.rst
   base (build 11)   rail cuts 0.54 um     DR stopped                                                          route_memory.rst
   drt-gcell2        1.14 um DR gcells     DR trial                                                            route_memory.rst
   base (build 12)   1.14 um DR gcells     global      +9.9       0         +7.1    0                          route_memory.rst
   base (build 12)   1.14 um DR gcells     routed      -10.8      -10.8     +3.1    0         0    31,050      route_memory.rst
   base_swap (b12)   setup, hold swaps     routed      +17.9      0         +3.1    0         0    31,050      route_memory.rst
   lp (build 5)      1.14 um DR gcells     global      +28.6      0         -0.1    0                          route_memory.rst
   lp_swap (b5)      setup, hold swaps     routed      +20.4      0         +4.5    0         0                route_memory.rst
   closing trial     place-base5 routed    ECO trial   +20.5                +8.0                               eco_trials.rst
   route-trial       as place-base3        CTS         -47.7      -3404     +11.5                              route_trial.rst
   route-trial       as place-base3        global      -30.1      -1072     +10.3   0                          route_trial.rst
   route-trial       as place-base3        DR failed                                                           route_trial.rst
   ================  ====================  ==========  =========  ========  ======  ========  ===  ==========  ========================

Sign-off runs of release 1.0
============================

Whole ``signoff`` runs with ``--record`` of release 1.0. Release 1.0 now
hands off the frozen block (``base19``) and the kit-update ECO block
(``eco20``), both of the repaired RTL; runs/signoff.csv holds their
figures. ``skew7`` and ``kite_dma_eco`` judged the two blocks of the RTL
before the repairs, whose figures ``base19`` and ``eco20`` replaced.

.. table:: Release sign-off runs

   ==============  ============  ========  ==============  ======  ======  ========  ========  ===================
   Run             Block         Commit    Verdict         Setup   Hold    Drop      Power     Record
   ==============  ============  ========  ==============  ======  ======  ========  ========  ===================
   skew7           base_skew     b57279d   SIGNOFF PASS    +17.4   +9.0    1.58%     177.7 mW  route_base7.rst
   kite_dma_eco    eco_setup     21476d9   SIGNOFF PASS    +3.0    +10.0   1.61%     179.3 mW  eco_kit_skew7.rst
   base19          base_skew     bbd86cb   SIGNOFF PASS    +15.0   +5.5    1.37%     176.5 mW  rtl_repairs2.rst
   eco20           eco_setup     91f530f   SIGNOFF PASS    +3.4    +7.3    1.38%     178.1 mW  rtl_repairs2.rst
   ==============  ============  ========  ==============  ======  ======  ========  ========  ===================

Setup and hold here are ``signoff``'s worst figures over its corners in ps
(setup at SS, hold at FF), and drop its worst rail.

The two blocks of the RTL before the repairs were judged with the release bars at commit 39c365a, the
two runs side by side at ``-j 6`` (``signoff run signoff/kite_dma.toml -j 6
--release --out build/signoff/release_frozen`` and the same with
``signoff/kite_dma_eco.toml`` and ``build/signoff/release_eco``):

.. table:: Release runs

   ==============  ============  ========  ==============  ======  ======  ========  ========  ===================
   Run             Block         Commit    Verdict         Setup   Hold    Drop      Power     Record group
   ==============  ============  ========  ==============  ======  ======  ========  ========  ===================
   release_frozen  base_skew     39c365a   SIGNOFF PASS    +17.4   +9.0    1.58%     177.7 mW  20 of 20 passed
   release_eco     eco_setup     39c365a   SIGNOFF PASS    +3.0    +10.0   1.61%     179.3 mW  20 of 20 passed
   ==============  ============  ========  ==============  ======  ======  ========  ========  ===================

The frozen block's run passed 29 groups (frozen, antenna, rebuilt, levels
and faults not applicable) and the ECO block's 30 (antenna, rebuilt, levels
and faults not applicable); each report has ``release`` true and nothing
open. Their routing checks ended at 5,879 and 5,669 s.

Sign-off runs of release 1.1
============================

Whole ``signoff`` runs with ``--record`` of the clock-gated block
(``signoff/kite_dma_lp.toml``); each replaced the ``kite_dma_lp`` rows of
``runs/signoff.csv``:

.. table:: Release 1.1 sign-off runs

   ==========  =============  ========  ==============  ======  ======  ========  ========  ===================
   Run         Block          Commit    Verdict         Setup   Hold    Drop      Power     Record
   ==========  =============  ========  ==============  ======  ======  ========  ========  ===================
   lp_build2   lp             10305b8   SIGNOFF FAIL    -6.5    +3.8    passed    144.3 mW  lp_build2.rst
   lp_eco      lp_eco         5f9215d   SIGNOFF FAIL    +33.5   +3.3    1.59%     144.3 mW  lp_eco1.rst
   lp_gate     lp_eco_gate    1ecbc5c   SIGNOFF PASS    +29.2   +4.7    1.59%     144.3 mW  lp_eco1.rst
   lp_patch    lp_skew_patch  0f3b417   SIGNOFF FAIL    +20.8   +3.8    1.68%     144.1 mW  rtl_repairs2.rst
   lp_resize   lp_resize      10aaef6   SIGNOFF PASS    +20.8   +3.8    1.68%     144.1 mW  rtl_repairs2.rst
   ==========  =============  ========  ==============  ======  ======  ========  ========  ===================

The first failed slack, electrical and goals; the second failed only the
clock slew at TT, 60.017 ps on one pin against 60 ps; the third passed
with 28 groups, the clock slew at 51.3 ps. The last two are of the
repaired RTL: the run on ``lp_skew_patch`` failed only the clock slew at
TT, 62.3 ps on one clock gate's leaf, and the run on ``lp_resize`` passed
with 28 groups, the clock slew at 53.7 ps. The release run on
``lp_eco_gate`` (``--release``, commit 5100f5d, not recorded) passed 29
groups with its record group matching the third run's figures.
