run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
synth-01,2026-12-21,be23e57 + working tree,synthesis,,,,,,13264.2,33138
synth-02,2026-12-21,be23e57 + working tree,synthesis (LANES 18),,,,,,16039.2,54498
synth-03,2026-12-21,be23e57 + working tree,synthesis (LANES 20),,,,,,16575.4,58479
synth-04,2026-12-21,be23e57 + working tree,synthesis (LANES 24),,,,,,17850.5,67461
place-01,2026-12-21,be23e57 + working tree,detailed placement (scan check failed),21.8,0.0,9.0,,,15187,53678
equivalence-01,2026-12-21,be23e57 + working tree,equivalence (inconclusive),,,,,,,
synth-05,2026-12-21,ed89e72,synthesis,,,,,,13278.1,33417
place-02,2026-12-21,ed89e72,detailed placement,19.6,0.0,7.8,,,15197,53696
synth-06,2026-12-21,ed89e72 + working tree,synthesis (LANES 18),,,,,,17381.3,60122
place-03,2026-12-21,ed89e72 + working tree,detailed placement (LANES 18; floorplan check failed),18.2,0.0,8.1,,,20236,83971
place-04,2026-12-21,ed89e72 + working tree,detailed placement (LANES 18; outline trial),-18.5,-85.4,7.4,,,20226,84165
place-05,2026-12-21,ed89e72 + working tree,detailed placement (LANES 18),37.6,0.0,8.2,,,20133,83035
equivalence-02,2026-12-21,ed89e72 + working tree,equivalence (passed),,,,,,,
synth-07,2026-12-21,9e272b5 + working tree,synthesis (LANES 18),,,,,,17399.5,60481
place-06,2026-12-21,9e272b5 + working tree,detailed placement (LANES 18),24.6,0.0,7.5,,,20181,83606
