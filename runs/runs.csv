run,level,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),note
r01,dcn_tile,2e7af91,3_place,22.9,0.0,-6.7,0,not run,5970.3,synthesized RTL netlist; ideal clocks; 47.9% utilization
r02,dcn_offset,97a0851,3_place,47.3,0.0,24.4,0,not run,3055.8,throw-away netlist with the real ports and memories; flow bring-up only
r02,dcn_top,97a0851,3_place,-104.8,-161.4,56.5,0,not run,59007.6,throw-away top netlist on the partitions' placed views; flow bring-up only
