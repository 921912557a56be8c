run,commit,level,stage,corner,mode,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,record
p01,ee6e534,mrg_partition,place,SS,func,36.1,0,-7.4,,,16488,,47.4,runs/p01-partition-sram-columns.rst
