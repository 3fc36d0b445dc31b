run,date,commit,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,area (um2),cells
synth_slice_1,2026-12-22,1670dff+,zmc_slice,synthesis,-474.1,-398880.9,,,,2618.3,19917
synth_slice_2,2026-12-22,2c05d0e+,zmc_slice,synthesis,-451.1,-287711.7,,,,2624.8,19938
synth_top_1,2026-12-22,2c05d0e+,zmc_top,synthesis,-57.3,-1234.5,,,,4322.1,26830
synth_slice_3,2026-12-22,2c05d0e+,zmc_slice,synthesis,-239.2,-52403.3,,,,3059.7,21652
synth_top_2,2026-12-22,2c05d0e+,zmc_top,synthesis,-25.3,-80.3,,,,4543.1,26741
synth_slice_4,2026-12-22,dcd7703+,zmc_slice,synthesis,-160.1,-32630.1,,,,3006.2,21080
synth_top_3,2026-12-22,dcd7703+,zmc_top,synthesis,-155.8,-34854.9,,,,4545.1,26808
