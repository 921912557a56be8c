run,commit,level,stage,corner,mode,worst_setup_ps,tns_ps,worst_hold_ps,overflow,drc,cells,area_um2,utilization_pct,record
p01,ff83bb7,mrg_partition,place,SS,func,36.1,0,-7.4,,,16488,,47.4,runs/p01-partition-sram-columns.rst
p02,055fc0b,mrg_partition,signoff,SS,func,44.7,0,6.3,0,0,,12416,50.6,runs/p02-partition-routed-hold.rst
p03,56aeed5,mrg_partition,route,SS,func,73.8,0,7.5,0,0,,12433,50.2,runs/p03-partition-rc-fit.rst
p04,4f82c40,mrg_partition,signoff,SS,shift,81.1,0,-10.1,0,0,18561,12433,50.2,runs/p04-partition-shift-hold-eco.rst
p07,80f041b,mrg_partition,signoff,SS,func,81.1,0,7.3,0,0,18561,12433,50.2,runs/p07-partition-signoff.rst
p05,9a2665c,mrg_partition,route,SS,func,31.5,0,8.2,0,0,,,,runs/p05-correlation-attempt-2.rst
p06,9a2665c,mrg_partition,route,SS,func,58.7,0,7.5,0,0,,12421,,runs/p06-correlation-attempt-3.rst
p08,5561d0b,mrg_top,route,SS,func,59.9,0,6.2,1702,0,33478,125467,,runs/p08-top-first-pass.rst
p09,641c854,mrg_partition,signoff,SS,func,66.2,0,6.7,0,0,17917,12421,49.8,runs/p09-both-levels-signoff.rst
p09,641c854,mrg_top,signoff,SS,func,69.4,0,1.3,,0,34433,125516,,runs/p09-both-levels-signoff.rst
p10,39fce1d,mrg_top,signoff,SS,func,47.7,0,5.2,428,0,34659,125516,,runs/p10-top-whole-signoff.rst
p11,1002360,mrg_partition,signoff,SS,func,51.7,0,7.0,1,0,18416,12519,49.8,runs/p11-new-rtl-signoff.rst
p11,1002360,mrg_top,route,SS,func,10.2,0,6.6,,0,,,,runs/p11-new-rtl-signoff.rst
p12,fc3c798,mrg_top,route,SS,func,29.0,0,6.2,,,,,,runs/p12-top-rc-fit.rst
p13,a6b7885,mrg_top,route,SS,func,11.3,0,6.2,,,,,,runs/p13-top-estimate-by-rules.rst
p14,34c8696,mrg_top,signoff,SS,func,28.0,0,4.9,676,0,37744,126704,,runs/p14-top-signoff.rst
p15,720c538,mrg_top,route,SS,func,48.3,0,6.5,2,0,24663,126704,,runs/p15-top-bus-plan.rst
p16,e7e9bf3,mrg_partition,signoff,SS,func,51.7,0,7.0,1,0,18416,12519,49.8,runs/p16-release-signoff.rst
p16,e3378d1,mrg_top,signoff,SS,func,44.7,0,5.7,2,0,24651,126704,,runs/p16-release-signoff.rst
p17,7fb1ef2,mrg_top,route,SS,func,77.0,0,6.9,4,0,24878,126704,,runs/p17-no-overflow.rst
p17,357de71,mrg_top,signoff,SS,func,95.4,0,-2.9,0,0,25061,126704,,runs/p17-no-overflow.rst
p17,fb5ddd5,mrg_partition,signoff,SS,func,71.7,0,6.6,0,0,18421,12519,49.7,runs/p17-no-overflow.rst
p17,fb5ddd5,mrg_top,signoff,SS,func,95.4,0,4.9,0,0,25064,126704,,runs/p17-no-overflow.rst
p18,dc264a6,mrg_top,finish,SS,func,35.0,0,7.3,1,,,126704,,runs/p18-release-1.1.rst
p18,ec4e3cf,mrg_partition,signoff,SS,func,71.7,0,6.6,0,0,18421,12519,49.7,runs/p18-release-1.1.rst
p18,ec4e3cf,mrg_top,signoff,SS,func,65.7,0,6.5,0,0,25218,126704,,runs/p18-release-1.1.rst
p19,9fd4cb0,mrg_partition,signoff,SS,func,71.7,0,6.6,0,0,18421,12519,49.7,runs/p19-clock-measure.rst
p19,9fd4cb0,mrg_top,signoff,SS,func,65.7,0,6.5,0,0,25218,126704,,runs/p19-clock-measure.rst
p20,ef36c3a,mrg_partition,signoff,SS,func,60.1,0,7.4,0,0,17528,12519,49.1,runs/p20-clock-trees.rst
p20,32fad01,mrg_partition,signoff,SS,func,65.9,0,5.6,0,0,16917,12519,48.5,runs/p20-clock-trees.rst
p20,32fad01,mrg_top,signoff,SS,func,103.9,0,-0.8,0,0,22318,126704,,runs/p20-clock-trees.rst
p21,7f4894c,mrg_partition,signoff,SS,func,65.9,0,5.6,0,0,16917,12519,48.5,runs/p21-release-1.2.rst
p21,7f4894c,mrg_top,signoff,SS,func,101.5,0,4.3,0,0,22321,126704,,runs/p21-release-1.2.rst
p22,b618d25,mrg_partition,signoff,SS,func,65.9,0,5.6,0,0,16917,12519,48.5,runs/p22-release-1.2-signoff.rst
p22,b618d25,mrg_top,signoff,SS,func,101.5,0,4.3,0,0,22321,126704,,runs/p22-release-1.2-signoff.rst
p23,bf76bea,mrg_partition,signoff,SS,func,159.2,0,4.7,0,0,,12179,,runs/p23-release-1.3.rst
p23,bf76bea,mrg_top,signoff,SS,func,76.2,0,2.3,0,0,,,,runs/p23-release-1.3.rst
p23,9c40839,mrg_partition,signoff,SS,func,175.4,0,5.2,1,0,15598,12519,47.4,runs/p23-release-1.3.rst
p23,9c40839,mrg_top,signoff,SS,func,120.7,0,0.8,0,0,23153,126704,,runs/p23-release-1.3.rst
