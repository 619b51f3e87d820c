run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_with_srams_pct,utilization_cells_only_pct
001-first-placement,2026-12-23,uncommitted,place (no timing repair),-1.913,-337.078,0.000,,,564421,43.0,13.4
002-placement-repair,2026-12-23,uncommitted,place,1.046,0.000,0.000,,,575677,43.2,13.7
003-early-limits,2026-12-23,uncommitted,place (early sign-off),1.046,0.000,0.000,,,575677,43.2,13.7
004-first-route,2026-12-23,uncommitted,route,-0.106,-0.353,0.053,175,0,,,
005-route,2026-12-23,uncommitted,route,0.614,0.000,0.110,287,0,604587,43.6,14.4
006-both-modes,2026-12-23,uncommitted,route,0.351,0.000,0.120,196,0,598201,43.5,14.2
007-first-signoff,2026-12-23,6c889f1,signoff (whole run),0.618,0.000,0.066,229,0,541467,43.7,14.5
008-signoff-open,2026-12-23,a9a7d9b,signoff (whole run),0.618,0.000,0.066,229,0,541467,43.7,14.5
009-clock-plan,2026-12-23,uncommitted,route (sign-off timing),0.929,0.000,0.093,150,0,540004,43.7,14.4
010-signoff-clock-plan,2026-12-23,3e62ae9,signoff (whole run),0.929,0.000,0.093,150,0,540004,43.7,14.4
011-sizing,2026-12-23,b9610b3,synth (flat and two hierarchical builds),,,,,,424491,,
012-signoff-pass,2026-12-23,fd3db32,signoff (whole run),0.929,0.000,0.093,150,0,540004,43.7,14.4
013-final-signoff,2026-12-23,451b46d,signoff (whole run; final revision),0.597,0.000,0.097,286,0,589012,44.4,15.6
014-release,2026-12-23,ee0cd46,signoff --release (base),0.929,0.000,0.093,150,0,540004,43.7,14.4
014-release,2026-12-23,ee0cd46,signoff --release (final),0.597,0.000,0.097,286,0,589012,44.4,15.6
015-epoch-guard,2026-12-23,c331890,signoff (whole run; final revision with the epoch guard),0.918,0.000,0.090,,0,588965,44.4,15.6
016-release-1.1,2026-12-23,a1e6f2d,signoff --release (base),0.929,0.000,0.093,,0,540004,43.7,14.4
016-release-1.1,2026-12-23,a1e6f2d,signoff --release (final),0.918,0.000,0.090,,0,588965,44.4,15.6
017-spare-fabric,2026-12-24,a3a88b9,signoff --only project function logic layout timing --record (base; fabric 169 clusters),0.876,0.000,0.116,,,560673,44.0,
017-spare-fabric,2026-12-24,a3a88b9,signoff --only project function logic layout timing --record (final; fabric 169 clusters); drc and lvs apart,0.846,0.000,0.061,,0,607299,44.7,
018-release-1.2,2026-12-24,f530eaf,signoff --release (base),0.876,0.000,0.116,,0,560673,44.0,14.9
018-release-1.2,2026-12-24,f530eaf,signoff --release (final),0.846,0.000,0.061,,0,607299,44.7,16.0
019-base-stepping-1,2026-12-24,5413a8e,signoff --record (base_s1); FAIL: files.synth not built (size equiv gatesim) 28 passed,0.881,0.000,0.116,,0,,44.0,
019-base-stepping-1,2026-12-24,11e0604,signoff --record (base_s1); SIGNOFF PASS 31 passed,0.881,0.000,0.116,,0,560673,44.0,
020-release-1.3,2026-12-24,4c7ade2,signoff --release (base),0.876,0.000,0.116,,0,560673,44.0,14.9
020-release-1.3,2026-12-24,4c7ade2,signoff --release (final),0.846,0.000,0.061,,0,607299,44.7,16.0
020-release-1.3,2026-12-24,4c7ade2,signoff --release (base_s1),0.881,0.000,0.116,,0,560673,44.0,14.9
021-power-analysis,2026-12-24,e02f7e5,signoff --only power and make power-analysis (final) 104.41 mW,,,,,,,,
021-power-analysis,2026-12-24,e02f7e5,signoff --only power and make power-analysis (base) 105.41 mW,,,,,,,,
023-power-recovery,2026-12-25,5b0523c,signoff --only power (final) fix 1: port gates alone on 5b0523c (scratch build not committed) 86.54 mW,,,,,,,,
023-power-recovery,2026-12-25,f77b582,signoff --only power (final) fixes 1 and 2 77.08 mW,,,,,,,,
023-power-recovery,2026-12-25,dc93ec8,signoff --only power (final) fixes 1 to 3 clusters 40/150 um 75.85 mW,,,,,,,,
023-power-recovery,2026-12-25,2ca1063,signoff --record (final) with P3 edge; FAIL clocks slew 161 ps at tt; 30 passed; 76.24 mW,0.748,0.000,0.095,,0,596183,,
023-power-recovery,2026-12-25,594b0a1,signoff --record (final) clusters 40/120 um with sink slew bound; SIGNOFF PASS 31 passed; 76.56 mW,0.982,0.000,0.102,,0,600530,44.6,
024-release-1.4,2026-12-25,c95a36c,signoff --release (final) SIGNOFF PASS 32 passed; 76.56 mW,0.982,0.000,0.102,,0,600530,44.6,15.9
024-release-1.4,2026-12-25,c95a36c,signoff --release (base) SIGNOFF PASS 31 passed,0.876,0.000,0.116,,0,560673,44.0,14.9
024-release-1.4,2026-12-25,c95a36c,signoff --release (base_s1) SIGNOFF PASS 32 passed,0.881,0.000,0.116,,0,560673,44.0,14.9
025-release-1.5,2026-12-25,uncommitted,stepping patch on release 1.5's routed base (first of 11 trials),-0.551,-0.890,0.122,,0,,,
025-release-1.5,2026-12-25,uncommitted,stepping patch on release 1.5's routed base (best of 11 trials),-0.003,-0.003,0.122,,0,,,
025-release-1.5,2026-12-25,541f910,signoff --record (final) SIGNOFF PASS 31 passed; 76.92 mW,0.958,0.000,0.129,,0,598034,44.6,15.8
025-release-1.5,2026-12-25,040873c,signoff --record (base) SIGNOFF PASS 30 passed; 103.94 mW,0.803,0.000,0.124,,0,557074,43.9,14.8
025-release-1.5,2026-12-25,0f71b5f,signoff --record (base_s1) SIGNOFF PASS 31 passed; 103.43 mW,0.865,0.000,0.123,,0,556482,43.9,14.8
