run,date,commit,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,area (um2),cells
synth_slice_1,2026-12-22,1670dff+,zmc_slice,synthesis,-474.1,-398880.9,,,,2618.3,19917
synth_slice_2,2026-12-22,2c05d0e+,zmc_slice,synthesis,-451.1,-287711.7,,,,2624.8,19938
synth_top_1,2026-12-22,2c05d0e+,zmc_top,synthesis,-57.3,-1234.5,,,,4322.1,26830
synth_slice_3,2026-12-22,2c05d0e+,zmc_slice,synthesis,-239.2,-52403.3,,,,3059.7,21652
synth_top_2,2026-12-22,2c05d0e+,zmc_top,synthesis,-25.3,-80.3,,,,4543.1,26741
synth_slice_4,2026-12-22,dcd7703+,zmc_slice,synthesis,-160.1,-32630.1,,,,3006.2,21080
synth_top_3,2026-12-22,dcd7703+,zmc_top,synthesis,-155.8,-34854.9,,,,4545.1,26808
slice_place_1,2026-12-22,1670dff+,zmc_slice,placement,-46.8,-554.5,,,,3248.0,
slice_place_2,2026-12-22,2c05d0e+,zmc_slice,placement,-32.4,-201.7,-9.5,0,,3241.0,
slice_place_3,2026-12-22,2c05d0e+,zmc_slice,placement,44.6,0.0,-9.5,0,,3274.0,
slice_place_4,2026-12-22,dcd7703+,zmc_slice,placement,36.1,0.0,-10.4,0,,3596.0,
top_place_1,2026-12-22,2c05d0e+,zmc_top,placement,-181.7,-3295.0,,,,6133.1,
top_place_2,2026-12-22,2c05d0e+,zmc_top,placement,65.2,0.0,,0,,6217.2,37520
top_place_3,2026-12-22,dcd7703+,zmc_top,placement,75.2,0.0,,0,,6252.8,35952
slice_cts_1,2026-12-22,4ce739d+,zmc_slice,clock tree,6.2,0.0,10.1,,,3656.0,24745
slice_route_1,2026-12-22,dcd7703+,zmc_slice,detailed route (stopped at fill),,,,0,2,,
slice_route_2,2026-12-22,4ce739d+,zmc_slice,GDS,14.5,0.0,9.5,0,0,3686.3,24840
top_place_4,2026-12-22,cd32ec1+,zmc_top,placement,58.8,0.0,,,,6227.4,35820
top_cts_1,2026-12-22,cd32ec1+,zmc_top,clock tree,0.3,0.0,10.0,,,,
top_route_1,2026-12-22,cd32ec1+,zmc_top,detailed route,33.2,0.0,5.0,0,0,,
top_cts_2,2026-12-22,cd32ec1+,zmc_top,clock tree,30.2,0.0,10.7,,,6328.0,36963
top_route_2,2026-12-22,cd32ec1+,zmc_top,detailed route,44.6,0.0,9.4,0,0,7422.4,49555
top_flat_1,2026-12-22,cd32ec1+,zmc_top,flat timing,15.0,0.0,7.5,,,,
top_scan_order_1,2026-12-22,f3c785c+,zmc_top,GDS,27.3,0.0,6.3,0,0,,
signoff_slice_1,2026-12-22,7695048,zmc_slice,sign-off,16.2,0.0,2.9,0,0,3745.2,25316
signoff_top_1,2026-12-22,4d78d1b,zmc_top,sign-off,38.1,0.0,9.3,0,0,6337.5,45168
signoff_top_2,2026-12-22,ce6940a,zmc_top,sign-off,35.1,0.0,4.7,0,0,,44113
slice_route_3,2026-12-22,92488c7+,zmc_slice,GDS,29.1,0.0,9.0,0,0,3711.3,25170
signoff_slice_2,2026-12-22,92488c7+,zmc_slice,sign-off,33.8,0.0,6.9,0,0,3711.3,25170
top_route_3,2026-12-22,09e0db4+,zmc_top,detailed route,34.9,0.0,10.0,0,0,,
eco_1_slice,2026-12-22,1dce22a,zmc_slice,ECO to GDS,24.7,0.0,10.0,0,0,,
eco_1_top,2026-12-22,1dce22a,zmc_top,ECO to GDS,26.6,0.0,13.4,0,0,,
signoff_clean_1_slice,2026-12-22,1dce22a,zmc_slice,sign-off PASS,33.8,0.0,6.9,0,0,3711.3,25170
signoff_clean_1_top,2026-12-22,1dce22a,zmc_top,sign-off FAIL (drc),29.8,0.0,9.7,0,60,6328.6,45764
signoff_clean_1_slice_eco,2026-12-22,1dce22a,zmc_slice,ECO sign-off PASS,30.8,0.0,7.7,0,0,3711.8,25176
signoff_clean_2_slice,2026-12-23,20f7640,zmc_slice,sign-off PASS,33.8,0.0,6.9,0,0,3711.3,25170
signoff_clean_2_top,2026-12-23,20f7640,zmc_top,sign-off PASS,29.8,0.0,9.7,0,0,6328.6,45764
signoff_clean_2_slice_eco,2026-12-23,20f7640,zmc_slice,ECO sign-off PASS,30.8,0.0,7.7,0,0,3711.8,25176
signoff_clean_2_top_eco,2026-12-23,20f7640,zmc_top,ECO sign-off PASS,24.2,0.0,13.3,0,0,6343.0,45952
signoff_clean_3_slice,2026-12-23,699ef01,zmc_slice,sign-off PASS,33.8,0.0,6.9,0,0,3711.3,25170
signoff_clean_3_top,2026-12-23,699ef01,zmc_top,sign-off PASS,29.8,0.0,9.7,0,0,6328.6,45764
signoff_clean_3_slice_eco,2026-12-23,699ef01,zmc_slice,ECO sign-off PASS,30.8,0.0,7.7,0,0,3711.8,25176
signoff_clean_3_slice_eco2,2026-12-23,699ef01,zmc_slice,1.1 ECO sign-off PASS,14.3,0.0,9.0,0,0,3894.0,26303
signoff_clean_3_top_eco2,2026-12-23,699ef01,zmc_top,1.1 ECO sign-off PASS,24.2,0.0,13.3,0,0,6343.7,45962
signoff_clean_3_top_eco,2026-12-23,699ef01,zmc_top,ECO sign-off PASS (run again),24.2,0.0,13.3,0,0,6343.0,45952
signoff_clean_4_slice,2026-12-24,a183017,zmc_slice,sign-off PASS,33.8,0.0,6.9,0,0,3711.3,25170
signoff_clean_4_top,2026-12-24,a183017,zmc_top,sign-off PASS,29.8,0.0,9.7,0,0,6328.6,45764
signoff_clean_4_slice_eco,2026-12-24,a183017,zmc_slice,ECO sign-off PASS,30.8,0.0,7.7,0,0,3711.8,25176
signoff_clean_4_top_eco,2026-12-24,a183017,zmc_top,ECO sign-off PASS,24.2,0.0,13.3,0,0,6343.0,45952
signoff_clean_4_slice_eco2,2026-12-24,a183017,zmc_slice,1.1 ECO sign-off PASS,14.3,0.0,9.0,0,0,3894.0,26303
signoff_clean_4_top_eco2,2026-12-24,a183017,zmc_top,1.1 ECO sign-off PASS,24.2,0.0,13.3,0,0,6343.7,45962
area_trials_1,2026-12-24,f115d8c,zmc_slice,trials before routing (best: hold cells out and smaller drives),8.3,,10.1,,,3821.5,
area_recovery_1_slice,2026-12-24,f115d8c,zmc_slice,1.2 ECO to GDS,6.2,0.0,10.1,0,0,3826.3,27467
area_recovery_1_top,2026-12-24,f115d8c,zmc_top,1.2 ECO to GDS,20.1,0.0,13.4,0,0,6719.8,58849
signoff_1_2_slice_eco3,2026-12-24,f115d8c,zmc_slice,1.2 ECO sign-off PASS,15.2,0.0,7.9,0,0,3784.5,26034
signoff_clean_5_slice_eco3,2026-12-24,af7206b,zmc_slice,1.2 ECO sign-off PASS,15.2,0.0,7.9,0,0,3784.5,26034
signoff_clean_5_top_eco3,2026-12-24,af7206b,zmc_top,1.2 ECO sign-off PASS,24.2,0.0,13.3,0,0,6344.2,45968
release_1_3_eco_slice,2026-12-25,ff49580,zmc_slice,1.3 ECO to GDS,15.6,0.0,7.8,0,0,3874.0,27933
release_1_3_eco_top,2026-12-25,ff49580,zmc_top,1.3 ECO to GDS,24.0,0.0,13.4,0,0,,58851
signoff_clean_6_slice_eco4,2026-12-25,ff49580,zmc_slice,1.3 ECO sign-off PASS,26.4,0.0,6.8,0,0,3832.4,26500
signoff_clean_6_top_eco4,2026-12-25,ff49580,zmc_top,1.3 ECO sign-off PASS,24.2,0.0,13.3,0,0,6344.4,45970
release_1_3_area_trial,2026-12-25,3091454,zmc_slice,1.2's area recovery on the first 1.3 slice (trial),15.6,,10.1,0,0,3870.1,
release_1_3_layout_slice,2026-12-25,5f6c572,zmc_slice,1.3 layout (patch and recovery) to GDS,9.3,0.0,9.8,0,0,3821.3,27603
release_1_3_layout_top,2026-12-25,5f6c572,zmc_top,1.3 layout (top timed again) to GDS,24.0,0.0,13.4,0,0,,58850
signoff_clean_7_slice_eco5,2026-12-25,5f6c572,zmc_slice,1.3 layout sign-off PASS,14.1,0.0,8.4,0,0,3779.5,26170
signoff_clean_7_top_eco5,2026-12-25,5f6c572,zmc_top,1.3 layout sign-off PASS,24.2,0.0,13.3,0,0,6344.3,45969
