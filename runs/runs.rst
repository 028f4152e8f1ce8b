Flow runs
=========

Placement rows are at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainty, timed
after detailed placement with estimated parasitics and the committed SDC; from r11 the placement stage
includes the flow's timing repair. Rows of later stages give the flow's own figures at the end of that
stage (slow and fast corners, the flow's copy of the SDC, estimated parasitics; hold includes the flow's
10 ps margin), and rows marked sign-off give the sign-off command's figures on the routed database; the row marked
routed gives the final stage's extraction before the ECO; rows marked B0 s-off give the sign-off command's
figures on B0's routed database (``signoff/pearlite_dtu_b0.toml``).
WNS and TNS are setup slack on ``core_clk`` in ``func`` mode; ``rx_clk`` and ``shift`` are in each
record. Area is the core area; cells are placed standard cells without taps and fill. r01 used
placeholder control units and is not the design's timing. "not read" marks a figure that the run did
not report.

===  =======  =========  ======  ========  ========  ========  =======  ========  ========  ============================
run  commit   stage      WNS ps  TNS ns    hold ps   overflow  DRC      area um2  cells     record
===  =======  =========  ======  ========  ========  ========  =======  ========  ========  ============================
r01  9d6ca6c  placement  -101.6  n/a       +12.4     not run   not run  42,038    68,383    r01_trial_placement.rst
r02  e1ee349  placement  -123.5  -27.3     +12.4     not run   not run  42,970    75,141    r02_integrated_placement.rst
r03  8757d3d  placement  -100.3  -12.1     +12.4     not run   not run  42,883    74,363    r03_r04_placement_timing.rst
r04  1abefe0  placement  -101.5  -0.63     +12.5     not run   not run  not read  74,257    r03_r04_placement_timing.rst
r05  5d636da  placement  -109.8  -19.9     +12.4     not run   not run  43,043    75,647    r05_walker_step.rst
r06  1b4d188  placement  -80.5   -13.9     +12.4     not run   not run  43,043    75,391    r06_ci_placement.rst
r07  8c99c11  placement  -21.0   -0.59     +12.5     not run   not run  42,855    78,211    r07_area_script.rst
r08  8c99c11  tree       -2.5    n/a       -25.0     none      not run  42,855    not read  r08_first_clock_tree.rst
r09  efb9095  placement  -72.2   -11.2     +12.4     not run   not run  not read  not read  r09_clock_tree_trials.rst
r10  b35ee34  grt        -65.5   n/a       +9.2      none      not run  not read  not read  r10_tracker_first_route.rst
r11  7e305b8  placement  -2.6    -0.006    +12.4     not run   not run  43,520    81,757    r11_first_full_pass.rst
r11  7e305b8  sign-off   -51.1   -1.56     -4.1      0         0        43,520    not read  r11_first_full_pass.rst
r12  82d8c12  grt        -54.9   -2.29     +15.0     0         not run  43,534    91,216    r12_grid_and_tree.rst
r13  b3e7cd9  placement  +4.5    0.000     +0.0      not run   not run  43,723    82,583    r13_routed_signoff.rst
r13  b3e7cd9  grt        -59.3   -0.26     +15.0     0         not run  43,723    93,451    r13_routed_signoff.rst
r13  b3e7cd9  sign-off   -67.0   -0.30     -11.6     0         0        43,723    94,385    r13_routed_signoff.rst
r14  b81e7aa  grt        -59.3   -0.26     +15.0     0         not run  43,723    not read  r14_r16_clean_rebuilds.rst
r15  64a3970  grt        -47.4   -1.99     not read  0         not run  43,723    not read  r14_r16_clean_rebuilds.rst
r16  9819440  grt        -39.6   -1.75     +15.0     0         not run  43,723    not read  r14_r16_clean_rebuilds.rst
r16  9819440  routed     -32.0   not read  -0.1      0         0        43,723    not read  r14_r16_clean_rebuilds.rst
r17  73fa3dd  grt        n/a     not read  not read  GRT-0229  not run  43,723    not read  r17_r18_closure.rst
r18  1a00b7e  routed     n/a     not read  not read  0         0        43,723    not read  r17_r18_closure.rst
r19  870f3b9  grt        -39.6   -1.75     +15.0     0         not run  43,723    not read  r19_closing_run.rst
r19  870f3b9  routed     -32.0   not read  -0.1      0         0        43,723    not read  r19_closing_run.rst
r19  011d562  sign-off   +18.2   0.000     -5.4      0         0        43,723    94,428    r19_closing_run.rst
r19  592f699  sign-off   +16.0   0.000     +4.8      0         0        43,723    94,428    r19_closing_run.rst
r20  79312da  placement  met     0.000     +10.0     not run   not run  43,723    not read  r20_packed_tracker.rst
r20  79312da  tree       -2.9    not read  +10.0     not run   not run  43,723    not read  r20_packed_tracker.rst
r20  236254a  grt        -25.0   not read  not read  GRT-0116  not run  43,723    not read  r20_packed_tracker.rst
r21  c6d2fcc  grt        -32.9   not read  +15.0     0         not run  43,723    not read  r21_entry_names.rst
r21  c6d2fcc  routed     -22.2   not read  -3.6      0         0        43,723    not read  r21_entry_names.rst
r21  c6d2fcc  sign-off   -22.2   0.134     -0.8      0         not run  43,723    not read  r21_entry_names.rst
r22  7a18b75  sign-off   +6.6    0.000     +5.9      0         0        43,723    93,165    r22_eco_route.rst
r23  0402549  sign-off   +6.6    0.000     +5.9      0         0        43,723    93,165    r23_r24_b0.rst
r23  0402549  B0 s-off   -2.5    -0.004    +7.0      0         0        43,723    93,284    r23_r24_b0.rst
r24  8d6d7c1  B0 s-off   -26.2   -0.628    +8.2      0         0        43,723    93,387    r23_r24_b0.rst
r26  6ab2d3a  grt        -32.9   -11.42    +15.0     0         not run  43,723    not read  r26_clean_rebuild.rst
r26  6ab2d3a  routed     -22.2   not read  -3.6      0         0        43,723    not read  r26_clean_rebuild.rst
r26  6ab2d3a  sign-off   +6.6    0.000     +5.9      0         0        43,723    93,165    r26_clean_rebuild.rst
r30  13072db  grt        -32.9   -11.42    +15.0     0         not run  43,723    not read  r30_release_attempt.rst
r30  13072db  sign-off   +7.0    0.000     -0.0      0         0        43,723    93,164    r30_release_attempt.rst
r30  13072db  B0 s-off   +17.8   0.000     +8.6      0         0        43,723    not read  r30_release_attempt.rst
r31  6637719  grt        -32.9   -11.42    +15.0     0         not run  43,723    not read  r31_release.rst
r31  6637719  sign-off   +10.4   0.000     +8.2      0         0        43,723    93,164    r31_release.rst
r31  6637719  B0 s-off   +15.5   0.000     +8.6      0         0        43,723    93,391    r31_release.rst
===  =======  =========  ======  ========  ========  ========  =======  ========  ========  ============================

Run r32, a trial of B0's route with the clock nets' wires kept on r31's checkpoint, stopped in routing before
any timing was read and has no row: ``r32_b0_clock_wires.rst``.
