run,stage,WNS,TNS,hold,overflow,DRC count,area
synth-first,synthesis,,,,,,745088
columns-1,placed,-1.368,-151.4,0.011,,,890860
columns-1,global route,-3.577,-654.7,-0.028,247,,890860
rows-1,placed,-3.973,-1233.2,0.007,,,890462
rows-1,global route,-10.911,-3504.0,-0.208,33073,,890462
columns-2,placed,-0.231,-2.2,0.009,,,891072
columns-2,global route,-0.926,-217.8,-0.100,24,,891072
columns-3,placed,-0.214,-5.9,0.011,,,727999
columns-3,global route,-3.619,-154.3,-0.101,8,,727999
columns-4,placed,-0.127,-2.1,0.003,,,
columns-4a,clock tree,-0.897,-35.3,0.072,,,809371
columns-4,clock tree,-0.829,-32.2,0.053,,,813443
columns-4,global route,,,,0,,813443
frozen-60,global route,-0.846,-107.0,-0.117,1426,,
frozen,global route,-0.738,-89.5,-0.184,85,,
frozen,clock tree,-0.508,-1.9,0.044,,,
frozen,detailed route,,,,0,0,
final,clock tree,0.001,0.0,0.054,,,
final,detailed route,,,,0,0,
final,eco,-2.517,-15.8,-0.362,0,0,825539
final,sign-off,-3.879,,-0.313,,46097,825539
closure-2,clock tree,0.10,0.0,0.08,,,
closure-3,clock tree,0.093,0.0,0.128,,,
closure-4,clock tree,0.149,0.0,0.095,,,
clk600,clock tree,0.108,0.0,0.081,,,
clk600b,clock tree,0.108,0.0,0.081,,,
clk600c,clock tree,0.094,0.0,0.086,,,
clk600d,clock tree,0.097,0.0,0.086,,,
closure,clock tree,0.097,0.0,0.081,,,
closure,global route,,,,0,,
closure,detailed route,,,,0,0,
closure,eco before,-0.471,-3.1,-0.268,,,
closure,eco,-2.098,-22.8,-0.774,,0,831955
closure,sign-off,-3.356,,-0.756,,,831955
eco-trial,eco,-1.419,-7.2,-0.157,,0,
closure,sign-off before eco,,,,,12336,
cts2a,clock tree,0.102,0.0,0.086,,,
cts2b,clock tree,0.124,0.0,0.080,,,
cts2c,clock tree,0.077,0.0,0.080,,,
cts2d,clock tree,0.152,0.0,0.080,,,
cts2e,clock tree,0.138,0.0,0.084,,,
cts2f,clock tree,0.091,0.0,0.082,,,
cts2g,clock tree,0.147,0.0,0.088,,,
cts2h,clock tree,0.062,0.0,0.077,,,
eco2-pass1,eco,-0.396,-0.7,-0.063,0,0,
eco2-pass2,eco,0.142,0.0,0.071,0,0,
closure-2,clock tree,0.062,0.0,0.077,,,
closure-2,global route,,,,0,,
closure-2,detailed route,-1.583,-5.8,-0.164,,0,
closure-2,eco pass 1,-0.257,-0.3,-0.041,0,0,
closure-2,eco pass 2,0.149,0.0,0.073,0,0,
closure-2,sign-off,-0.327,-6.3,0.054,,12336,840597
eco2-preview,sign-off partial,-0.587,,0.046,,,
closure-3,detailed route,-2.519,-35.9,-0.092,0,0,
closure-3,eco pass 1,-0.276,-1.3,-0.012,0,,
closure-3,eco pass 2,-0.045,-0.0,-0.012,0,,
closure-3,eco pass 3,-0.077,-0.1,0.058,0,,
closure-3,sign-off,-0.077,-0.1,0.063,,0,853080
trim-trial,eco pass 1 repaired,0.151,0.0,0.080,,,
eco4-trial,eco pass 4,0.048,0.0,0.061,0,,
eco4-trial-b,eco pass 4,0.052,0.0,0.059,0,,
closure-5,clock tree,0.062,0.0,0.077,,,
closure-5,global route,,,,0,,
closure-5,detailed route,-2.519,-35.9,-0.092,0,0,
closure-5,eco pass 1,-0.084,-0.5,-0.043,0,,
closure-5,eco pass 2 stopped (DRT-0352),0.150,0.0,0.085,1,,
closure-5,eco pass 2,0.045,0.0,0.008,1,,
closure-5,eco pass 3,0.150,0.0,0.060,0,,
closure-5,eco pass 4,0.153,0.0,0.079,0,,
closure-5,sign-off,0.154,0.0,0.083,,0,854646
eco5-trial,eco pass 5,0.111,0.0,0.085,0,,
closure-6,clock tree,0.062,0.0,0.077,,,
closure-6,global route,,,,0,,
closure-6,detailed route,-2.519,-35.9,-0.092,0,0,
closure-6,eco pass 1,-0.088,-0.6,-0.013,0,,
closure-6,eco pass 2,0.054,0.0,0.034,0,,
closure-6,eco pass 3,0.052,0.0,0.034,0,,
closure-6,eco pass 4,0.054,0.0,0.033,0,,
closure-6,sign-off,0.054,0.0,0.037,,0,848192
closure-6,release run,0.054,0.0,0.037,,0,848192
trunk-fixed-trial,eco pass 1,-0.082,-0.6,-0.002,0,,
trunk-fixed-trial-2,eco pass 1,-0.082,-0.6,-0.002,0,,
trunk-shift-trial,trunk widening,,,,,,
closure-7,eco pass 1,-0.088,-0.6,-0.013,0,,
closure-7,eco pass 2,0.054,0.0,0.034,0,,
closure-7,eco pass 3,0.052,0.0,0.034,0,,
closure-7,eco pass 4,0.054,0.0,0.033,0,,
closure-7,sign-off,0.054,0.0,0.037,,0,848192
closure-7,release run,0.054,0.0,0.037,,0,848192
exponent-1,eco placed,0.054,0.0,0.037,,,
exponent-1,eco routed,0.053,0.0,0.028,0,,
exponent-1,trunk widening,0.053,0.0,0.033,,,
exponent-1,sign-off,0.053,0.0,0.033,,0,849117
exponent-2,sign-off,0.053,0.0,0.033,,0,849117
exponent-3,sign-off,0.053,0.0,0.033,,0,849117
spare-1,ECO route,0.053,0.0,0.028,,0,
spare-2,sign-off (stopped),0.053,0.0,0.032,,,
spare-3,sign-off,0.053,0.0,0.032,,0,853334
revision-trial,sign-off,,,,,0,
spare-3-repeat,sign-off --release,0.053,0.0,0.032,,0,853334
revision-trial-2,sign-off,,,,,0,
spare-4,release run,0.053,0.0,0.032,,0,853334
spare-4,sign-off --release,0.053,0.0,0.032,,0,853334
repairs-1,ECO route,0.053,0.0,0.028,,0,854334
repairs-1,sign-off (stopped at equiv),0.053,0.0,,,,854334
repairs-2,ECO route,0.053,0.0,0.028,,0,854379
repairs-2,sign-off,0.053,0.0,0.033,,0,854379
repairs-3,release run,0.053,0.0,0.033,,0,854379
repairs-3,sign-off --release,0.053,0.0,0.033,,0,854379
repairs-tests,RTL bench and mutants,,,,,,
antenna-1,detailed route (diodes at SRAM inputs),-3.584,-32.1,-0.091,,0,
antenna-1,eco pass 1 (stopped in detailed route),0.150,0.0,0.081,,3245,
pad-vias-2,detailed route,-2.519,-35.9,-0.092,,0,
pad-vias-1,floorplan GDS pad ring DRC (old pad straps),,,,,3092,
pad-vias-1,floorplan GDS pad ring DRC (new pad straps),,,,,0,
pad-vias-2,finish stage (check-pad-drc),,,,,0,
antenna-2,detailed route,-2.954,-36.8,-0.091,,0,
antenna-2,sign-off,0.133,0.0,0.066,,0,853722
