stage,commit,lanes,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,notes
place,1f70f3f,8,107034,15852.7,-131.7,-908.8,-4.9,4,,"channel limits and regions kept through legalization: channels emptied, mean displacement 1.1 um (record 001)"
place,1f70f3f,8,107036,15852.8,-133.7,-1268.2,-5.0,0,,"first placement; limits removed after global placement; decoder table read port sets clk_core; core chains of 1415 flops (record 002)"
