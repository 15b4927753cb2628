run,date,level,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC count,cells (no buffers),cell area um2,record
trial-1,2026-12-23,mps_slice,detailed placement,-12.65 (+0.34 functional),-2072,-0.44 (ideal clocks),not routed,not routed,23369,531518,trial_placement.rst
trial-1,2026-12-23,mps_top,detailed placement,-3.08,-39.7,-4.79 (slice abstract),not routed,not routed,21871,385790,trial_placement.rst
trial-2,2026-12-23,mps_slice,detailed placement,+1.06,0,-0.52 (ideal clocks),not routed,not routed,23369,531518,trial_placement.rst
trial-2,2026-12-23,mps_top,detailed placement,-3.82 (+0.93 own registers),-43.0,-4.88 (slice view),not routed,not routed,21871,385830,trial_placement.rst
