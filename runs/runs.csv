run,level,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),note
r01,dcn_tile,2e7af91,3_place,22.9,0.0,-6.7,0,not run,5970.3,synthesized RTL netlist; ideal clocks; 47.9% utilization
r02,dcn_offset,97a0851,3_place,47.3,0.0,24.4,0,not run,3055.8,throw-away netlist with the real ports and memories; flow bring-up only
r02,dcn_top,97a0851,3_place,-104.8,-161.4,56.5,0,not run,59007.6,throw-away top netlist on the partitions' placed views; flow bring-up only
synth,dcn_tile,8d207d4,1_synth,102.6,0.0,not run,not run,not run,6097.5,ideal clocks and no wires; synthesis's own estimate +2 ps; 4.1% SLVT
synth,dcn_offset,8d207d4,1_synth,91.9,0.0,not run,not run,not run,2800.5,ideal clocks and no wires; synthesis's own estimate +3 ps; 3.1% SLVT
synth,dcn_top,8d207d4,1_synth,117.9,0.0,not run,not run,not run,931.5,partitions as black boxes; top's own paths; synthesis's own estimate +2 ps
