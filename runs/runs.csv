run,date,commit,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,notes
slice-place-1,2026-12-21,340fc83,pdcr_slice,3_place,-196.2,-9309.3,-6.8,0,,2350.6,15584,placement without setup repair; RTL of the slice as it stood (15371 synthesized cells); see slice-place-setup-repair.rst
slice-place-2,2026-12-21,340fc83,pdcr_slice,3_place,21.9,0.0,-6.8,0,,2382.9,15933,setup repair after placement; SLVT 19.1%; see slice-place-setup-repair.rst
