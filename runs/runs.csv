run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
001-stub-floorplan,port stub,global place (diverged),,,,,,182,150,outline from the 7000 um2 estimate
