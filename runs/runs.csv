run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
peniche_llr.place.1,4fd0cf3,peniche_llr,place,-158.8,-10769.0,-12.9,-,-,2169.0,kit average wire RC; RS head stage placed 150 um from its ports (working tree)
peniche_llr.place.2,4fd0cf3,peniche_llr,place,-131.7,-512.7,-11.9,-,-,-,M4/M5 wire estimate; RS port registers held at the south-east corner (working tree)
peniche_llr.place.3,4fd0cf3,peniche_llr,place,-98.6,-252.0,-11.9,-,-,2132.7,and repair_timing in the place stage (working tree)
peniche_llr.place.4,4fd0cf3,peniche_llr,place,-100.8,-1687.9,-12.2,-,-,-,credit counter back north; head stage round trip fails (working tree)
peniche_llr.place.5,1ea1e51,peniche_llr,place,-77.3,-192.9,-11.9,-,-,2130.3,input stage in the east channel; only the partitions' far ready outputs fail
peniche_llr.place.6,079c95a,peniche_llr,place,-60.3,-153.2,-11.7,-,-,2110.0,same flow with llr_part rebuilt at 079c95a; partitions' far ready outputs fail
