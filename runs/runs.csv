run,commit,level,stage,corner,mode,worst_setup_ps,tns_ps,worst_hold_ps,overflow,drc,cells,area_um2,utilization_pct,record
p01,ff83bb7,mrg_partition,place,SS,func,36.1,0,-7.4,,,16488,,47.4,runs/p01-partition-sram-columns.rst
p02,055fc0b,mrg_partition,signoff,SS,func,44.7,0,6.3,0,0,,12416,50.6,runs/p02-partition-routed-hold.rst
p03,56aeed5,mrg_partition,route,SS,func,73.8,0,7.5,0,0,,12433,50.2,runs/p03-partition-rc-fit.rst
p04,4f82c40,mrg_partition,signoff,SS,shift,81.1,0,-10.1,0,0,18561,12433,50.2,runs/p04-partition-shift-hold-eco.rst
p07,80f041b,mrg_partition,signoff,SS,func,81.1,0,7.3,0,0,18561,12433,50.2,runs/p07-partition-signoff.rst
