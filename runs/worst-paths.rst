Worst paths of the signed-off block (slice-route-15, top-route-12)
==================================================================

``make signoff SIGNOFF_RECORD=--record`` ran at commit 86b2d91 in a fresh
clone whose build folder was empty. It rebuilt both levels from synthesis
to GDS, signed them off and ran the project's own checks. The layouts are
identical to slice-route-14 and top-route-11, which the same commit's
scripts had built in a filled folder. The sign-off summary lines::

    SIGNOFF PASS pdcr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdcr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

and the project's checks (build/checks/summary.txt)::

    PASS check-negative          PASS check-flat-timing
    PASS check-reset             PASS check-clock-tree
    PASS check-reset-placed      PASS check-cells
    PASS check-scan-pdcr_slice   PASS check-floorplan-pdcr_slice
    PASS check-scan-pdcr_top     PASS check-floorplan-pdcr_top

Below, each level's worst setup path at SS and worst hold path at FF in
functional mode, from the sign-off reports (timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt) and from the flat timing of both levels
(checks/flat/func_slow.rpt and func_fast.rpt). Times are in ns in the
sign-off reports and in ps in the flat ones; repeated stages are left out.

Slice, setup at SS: +29.8 ps
----------------------------

A test-phase distance: the error register of phase 5 feeds a squarer of
full adders. Launch and capture sit behind two clock gates of the same
test-phase array::

    Startpoint: u_test_y.g_phase[5].error_i[0]$_DFF_P_
    Endpoint:   u_test_y.g_phase[5].square[11]$_DFF_P_
      0.2484 ^ u_test_y.g_phase[5].error_i[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.3755 v u_test_y.g_phase[5].error_i[0]$_DFF_P_/QN
      0.4194 ^ _28374_/Y (NOR2x1_ASAP7_75t_R)
      0.5670 v _28416_/Y (OA33x2_ASAP7_75t_R)
      0.6195 ^ _28421_/CON (FAx1_ASAP7_75t_R)      eight full adders follow
      1.0251 ^ u_test_y.g_phase[5].square[11]$_DFF_P_/D
      1.0549   data required time (capture clock 1.0974, uncertainty -0.0270, setup -0.0336)
      0.0298   slack (MET)

Slice, hold at FF: +11.8 ps
---------------------------

A scan link between two window-sum registers under different clock gates::

    Startpoint: u_window.g_phase[2].out_sum[9]$_DFF_P_
    Endpoint:   u_window.g_phase[2].sum[7]$_DFF_P_ (SI)
      0.1103 ^ .../out_sum[9]$_DFF_P_/CLK     0.1487 v .../sum[7]$_DFF_P_/SI
      0.1368   data required time (capture clock 0.1317, uncertainty 0.0080, CRPR -0.0090, hold 0.0061)
      0.0118   slack (MET)

Top, setup at SS: +23.3 ps
--------------------------

The tap engine's gradient: a sample-error register behind its clock gate
drives a multiplier of full adders into a product register on another
branch, which the tree clocks 70 ps earlier::

    Startpoint: u_taps.sample_error[21]$_DFF_P_
    Endpoint:   u_taps.g_tap[6].u_gradient.product_i[26]$_DFF_P_
      0.4280 ^ u_taps.sample_error[21]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      0.5176 v hold18056/Y (HB1xp67_ASAP7_75t_R)
      0.6457 v rebuffer2239/Y (BUFx6f_ASAP7_75t_SL)  fanout 23
      0.7845 ^ _68625_/CON (FAx1_ASAP7_75t_L)        seven full adders follow
      1.1869 v u_taps.g_tap[6].u_gradient.product_i[26]$_DFF_P_/D
      0.0233   slack (MET)

Top, hold at FF: +12.4 ps
-------------------------

A scan link inside the seed engine's multiplier, on the branch that the
clock balancing delayed by one buffer (``balance_buffer_220515``)::

    Startpoint: u_stokes.u_solve.u_multiply_a.low[7]$_DFF_P_
    Endpoint:   u_stokes.u_solve.u_multiply_a.product[7]$_DFF_P_ (SI)
      0.2022 ^ .../low[7]$_DFF_P_/CLK         0.2322 v .../product[7]$_DFF_P_/SI
      0.2197   data required time (capture clock 0.2337, uncertainty 0.0080, CRPR -0.0290, hold 0.0070)
      0.0125   slack (MET)

Flat block, setup at SS: +17.8 ps
---------------------------------

The same tap engine path as the top's, 5.5 ps less in flat timing, with the
derates on the full clock paths::

    Startpoint: u_taps.sample_error[21]$_DFF_P_    clock network delay 425.4
    Endpoint:   u_taps.g_tap[6].u_gradient.product_i[26]$_DFF_P_    clock network delay 355.6
      1191.0   data arrival time
      1208.9   data required time (uncertainty -27.0, CRPR 9.0, setup -17.5)
        17.8   slack (MET)

Flat block, hold at FF: +12.0 ps
--------------------------------

The slice's own worst hold path, in slice 1::

    Startpoint: u_slice1/u_window.g_phase[2].out_sum[9]$_DFF_P_    clock network delay 198.2
    Endpoint:   u_slice1/u_window.g_phase[2].sum[7]$_DFF_P_ (SI)   clock network delay 231.1
       236.9   data arrival time
       224.9   data required time (uncertainty 8.0, CRPR -20.4, hold 6.2)
        12.0   slack (MET)

The paths across the slice edge keep more: 193.7 ps of setup from the top
into the slices and 124.0 ps back, 28.7 ps and 48.9 ps of hold
(runs/top-clock-balance.rst).
