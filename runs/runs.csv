run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
vault_pair_1,vault_pair,3_place,-43.2,-611.1,,,,2705
vault_pair_1,vault_pair,4_cts,-0.4,-0.4,-20.2,,,2887
vault_pair_1,vault_pair,5_1_grt,-9.8,-22.7,5.2,0,,2934
vault_pair_1,vault_pair,5_2_route,-5.2,-7.2,4.1,0,0,2934
vault_pair_1,vault_pair,5_3_eco,3.4,0.0,4.5,0,0,2936
vault_pair_1,vault_pair,6_final,3.4,0.0,4.5,0,0,2936
vault_pair_2,vault_pair,3_place,-44.5,-692.1,,,,2800
vault_pair_2,vault_pair,4_cts,0.3,0.0,5.8,,,2932
vault_pair_2,vault_pair,5_1_grt,-2.5,-5.4,6.0,0,,2967
vault_pair_2,vault_pair,5_2_route,1.6,0.0,5.2,0,0,2967
vault_pair_2,vault_pair,5_3_eco,4.3,0.0,5.5,0,0,2988
vault_pair_2,vault_pair,6_final,4.2,0.0,5.6,0,0,2988
vault_pair_3,vault_pair,5_3_eco,4.3,0.0,5.5,0,0,2988
vault_pair_3,vault_pair,6_final,4.3,0.0,5.5,0,0,2988
vault_pair_4,vault_pair,4_cts,-0.2,0.0,5.9,,,2926
vault_pair_4,vault_pair,5_1_grt,-6.4,0.0,5.9,0,,2966
vault_pair_4,vault_pair,5_2_route,-0.9,0.0,4.9,0,0,2966
vault_pair_4,vault_pair,5_3_eco,3.7,0.0,6.3,0,0,2990
vault_pair_4,vault_pair,6_final,3.7,0.0,6.3,0,0,2990
vault_pair_5,vault_pair,4_cts,-0.2,0.0,6.3,,,2904
vault_pair_5,vault_pair,5_1_grt,-13.7,0.0,6.4,0,,2932
vault_pair_5,vault_pair,5_2_route,-6.8,0.0,4.2,0,0,2932
vault_pair_5,vault_pair,5_3_eco,-0.1,0.0,7.6,0,0,2956
vault_pair_5,vault_pair,6_final,-0.1,0.0,7.6,0,0,2956
vault_pair_6,vault_pair,4_cts,0.0,0.0,5.5,,,2941
vault_pair_6,vault_pair,5_1_grt,-3.4,0.0,5.0,0,,2947
vault_pair_6,vault_pair,5_2_route,1.5,0.0,1.0,0,0,2947
vault_pair_6,vault_pair,5_3_eco,3.3,0.0,6.1,0,0,2972
vault_pair_6,vault_pair,6_final,3.3,0.0,6.0,0,0,2972
xbar_1,xbar,3_place,-35.3,-95.0,,566,,7374
xbar_2,xbar,3_place,-217.9,-49649.7,,,,9002
xbar_2,xbar,4_cts,3.8,0.0,5.3,,,9216
xbar_2,xbar,5_1_grt,-302.1,-67587.0,-0.9,0,,9216
xbar_2,xbar,5_2_route,-219.8,-66121.7,-4.8,0,7206,9216
xbar_2,xbar,5_3_eco,-220.9,-69082.7,-4.8,0,6484,9216
xbar_2,xbar,6_final,-220.9,-68299.6,-4.8,0,6484,9216
xbar_u51,xbar,5_1_grt,-25.0,-87.9,6.1,0,,9830
xbar_u51,xbar,5_2_route,,,,0,178244,9830
xbar_try,xbar,5_1_grt,-7.3,-7.3,5.8,0,,9985
xbar_try,xbar,5_2_route,-15.6,-28.0,5.0,0,95309,9985
xbar_3,xbar,3_place,-30.2,-97.8,,,,
xbar_3,xbar,5_1_grt,20.8,0.0,5.9,0,,
xbar_3,xbar,5_2_route,22.6,0.0,3.5,0,5846,
xbar_4,xbar,3_place,-35.2,-821.1,,,,
xbar_4,xbar,5_1_grt,38.9,0.0,5.2,0,,
xbar_4,xbar,5_2_route,18.4,0.0,5.1,0,20665,
xbar_4,xbar,5_3_eco,18.4,0.0,5.1,0,20665,
xbar_4,xbar,6_final,18.4,0.0,5.1,0,20665,
xbar_5,xbar,3_place,-113.3,-5241.7,,,,
xbar_5,xbar,5_1_grt,-109.4,-2481.3,,0,,
xbar_5,xbar,5_2_route,-75.9,0.0,6.2,0,898,
xbar_6,xbar,3_place,,,,,,
xbar_6,xbar,5_1_grt,,,,overflow,,
xbar_7,xbar,3_place,-146.1,-7533.0,,,,
xbar_7,xbar,5_1_grt,-8.9,-28.5,,0,,
xbar_7,xbar,5_2_route,,,,,2508,
xbar_8,xbar,3_place,-217.6,-4284.4,,,,8941
xbar_8,xbar,4_cts,21.2,0.0,5.0,,,9204
xbar_8,xbar,5_1_grt,-104.2,-364.4,,25004,,10194
xbar_8,xbar,5_2_route,44.0,0.0,5.7,0,8,10194
xbar_8,xbar,5_3_eco,43.9,0.0,6.2,0,8,10195
xbar_8,xbar,6_final,44.0,0.0,6.2,0,8,10195
xbar_9,xbar,3_place,-217.6,-4284.4,,,,
xbar_9,xbar,5_1_grt,-122.0,-8941.0,,21816,,
xbar_9,xbar,5_2_route,-71.3,0.0,5.4,0,8,
xbar_9,xbar,6_final,24.3,0.0,6.1,0,8,
xbar_10,xbar,3_place,-221.0,-4196.3,,,,
xbar_10,xbar,5_1_grt,-32.4,,,20299,,
xbar_10,xbar,5_2_route,38.3,0.0,4.2,0,70,
xbar_10,xbar,5_3_eco,39.6,0.0,7.4,0,8,
xbar_10,xbar,6_final,39.6,0.0,7.4,0,8,
xbar_11,xbar,5_2_route,38.3,0.0,4.2,0,70,
xbar_11,xbar,5_3_eco,39.4,0.0,11.9,0,8,
xbar_11,xbar,6_final,39.4,0.0,11.9,0,8,73318
xbar_a1,xbar,5_1_grt,-63.5,,6.4,13954,,
xbar_a1,xbar,5_2_route,-9.7,-9.7,5.3,0,384,
xbar_a1,xbar,5_3_eco,3.1,0.0,11.6,0,0,
vault_pair_7,vault_pair,5_3_eco,4.9,0.0,7.9,,,
vault_pair_8,vault_pair,5_3_eco,-84.5,-447.4,7.9,,,
vault_pair_9,vault_pair,5_3_eco,2.5,0.0,7.9,,,
xbar_12,xbar,5_3_eco,37.2,0.0,12.0,,,
xbar_13,xbar,5_3_eco,-20.7,-52.2,12.0,,8,
vault_pair_w1,vault_pair,6_final,2.7,0.0,8.3,,0,
vault_pair_w2,vault_pair,6_final,12.5,0.0,6.3,,0,2961.5
vault_pair_w3,vault_pair,6_final,3.1,0.0,8.0,,0,2981.4
xbar_w1,xbar,6_final,22.8,0.0,9.2,,34,9563.4
xbar_w2,xbar,6_final,38.1,0.0,8.0,,8,9675.4
xbar_g1,xbar,3_place,-127.2,-11688.9,,,,71646
xbar_g1,xbar,4_cts,19.5,0.0,5.0,,,71789
xbar_g1,xbar,5_1_grt,23.9,0.0,6.2,157,,72432
xbar_g1,xbar,5_2_route,43.1,0.0,5.6,0,103,72432
xbar_g1,xbar,5_3_eco,2.9,0.0,12.0,0,99,72557
xbar_g1,xbar,6_final,2.9,0.0,12.0,0,99,72557
xbar_g2,xbar,3_place,-124.8,-1266.6,,,,71589
xbar_g2,xbar,4_cts,0.3,0.0,5.0,,,72007
xbar_g2,xbar,5_1_grt,13.7,0.0,6.3,2464,,72578
xbar_g2,xbar,5_2_route,24.0,0.0,4.9,0,43,72578
xbar_g2,xbar,5_3_eco,24.3,0.0,12.0,0,8,72702
xbar_g2,xbar,6_final,24.3,0.0,12.0,0,8,72702
vault_pair_10,vault_pair,5_1_grt,12.5,0.0,5.1,0,,
vault_pair_10,vault_pair,5_2_route,17.7,0.0,5.0,0,0,
vault_pair_10,vault_pair,5_3_eco,6.0,0.0,7.9,0,0,
vault_pair_10,vault_pair,6_final,6.0,0.0,7.9,0,0,2948
xbar_14,xbar,3_place,-35.7,-966.4,,,,71581
xbar_14,xbar,5_1_grt,4.4,0.0,5.9,15465,,
xbar_14,xbar,5_2_route,36.9,0.0,3.5,0,0,
xbar_14,xbar,5_3_eco,36.8,0.0,12.0,0,0,
xbar_14,xbar,6_final,36.8,0.0,12.0,0,0,72813
xbar_15,xbar,3_place,-35.7,-977.6,,,,71581
xbar_15,xbar,5_1_grt,46.8,0.0,5.3,14413,,
xbar_15,xbar,5_2_route,61.1,0.0,2.0,0,0,
xbar_15,xbar,5_3_eco,60.6,0.0,9.4,0,0,
xbar_15,xbar,6_final,60.6,0.0,9.4,0,0,72855
vault_pair_11,vault_pair,6_final,2.7,0.0,8.0,0,0,
xbar_16,xbar,6_final,26.1,0.0,8.7,3623,0,
vault_pair_12,vault_pair,4_cts,3.4,0.0,5.2,,,4791
vault_pair_12,vault_pair,5_1_grt,8.2,0.0,5.5,0,,4832
vault_pair_12,vault_pair,5_2_route,12.2,0.0,5.6,,0,4832
vault_pair_12,vault_pair,5_3_eco,2.9,0.0,8.0,,0,4883
vault_pair_12,vault_pair,6_final,2.9,0.0,8.0,,0,4883
xbar_17,xbar,4_cts,-0.8,-2.1,5.1,,,71943
xbar_17,xbar,5_1_grt,-14.0,-45.8,6.6,3531,,72613
xbar_17,xbar,5_2_route,33.0,0.0,5.3,,0,72613
xbar_17,xbar,5_3_eco,33.0,0.0,9.4,,0,72656
xbar_17,xbar,6_final,33.0,0.0,9.4,,0,72656
vault_pair_13,vault_pair,6_final,-158.7,-5251.2,8.0,,0,
xbar_18,xbar,6_final,51.2,0.0,10.2,3285,25,72454
xbar_19,xbar,4_cts,11.4,0.0,5.1,,,71859
xbar_19,xbar,5_1_grt,-62.2,-354.9,0.5,3614,,72829
xbar_19,xbar,5_2_route,-59.4,-322.8,2.7,,193,72829
xbar_19,xbar,5_3_eco,10.1,0.0,6.0,,0,72852
xbar_19,xbar,6_final,10.1,0.0,6.0,,0,72852
xbar_20,xbar,5_3_eco,9.7,0.0,6.0,,0,72859
xbar_20,xbar,6_final,9.7,0.0,6.0,,0,72859
xbar_21,xbar,4_cts,-0.4,-0.4,5.1,,,72010
xbar_21,xbar,5_1_grt,-94.0,-4194.9,6.2,,,73327
xbar_21,xbar,5_2_route,-157.7,-7988.4,4.8,,,73327
xbar_22,xbar,5_2_route,-70.4,-1627.4,2.7,,0,72829
xbar_22,xbar,5_3_eco,15.3,0.0,7.8,,0,72892
xbar_22,xbar,6_final,15.3,0.0,7.8,,0,72892
xbar_23,xbar,5_2_route,-61.6,-188.5,2.7,,207,72829
xbar_23,xbar,5_3_eco,6.8,0.0,6.0,,0,72857
xbar_23,xbar,6_final,6.8,0.0,6.0,,0,72857
xbar_24,xbar,5_2_route,-61.6,-188.5,2.7,,207,72829
xbar_24,xbar,5_3_eco,13.5,0.0,6.0,,0,72863
xbar_24,xbar,6_final,13.5,0.0,6.0,,0,72863
vault_pair_13,vault_pair,6_final,2.9,0.0,7.9,,,4883
xbar_25,xbar,5_2_route,-108.9,-4488.3,15.9,,,
xbar_25,xbar,5_3_eco,-111.4,-4964.4,6.2,,0,
vault_pair_14,vault_pair,6_final,3.1,0.0,7.8,,,
xbar_26,xbar,5_2_route,33.5,0.0,1.3,,,
xbar_26,xbar,6_final,12.0,0.0,8.9,,,
xbar_27,xbar,5_2_route,-91.8,-6551.9,4.2,,,
xbar_27,xbar,5_3_eco,11.4,0.0,6.5,,0,
xbar_28,xbar,5_1_grt,-372.1,-23742.1,,,,
xbar_29,xbar,5_2_route,-374.7,-17337.4,-1.7,,,
xbar_30,xbar,5_1_grt,,,,141420,,
xbar_31,xbar,5_2_route,48.1,0.0,,,,
xbar_31,xbar,6_final,12.0,0.0,8.4,,,
xbar_32,xbar,6_final,12.0,0.0,8.8,,,
vault_pair_15,vault_pair,4_cts,3.4,0.0,5.2,,,4791
vault_pair_15,vault_pair,5_1_grt,8.2,0.0,5.5,0,,4832
vault_pair_15,vault_pair,5_2_route,12.2,0.0,5.6,,0,4832
vault_pair_15,vault_pair,5_3_eco,2.9,0.0,8.0,,0,4883
vault_pair_15,vault_pair,5_4_leakage,2.9,0.0,7.9,,,4883
vault_pair_15,vault_pair,6_final,2.9,0.0,7.9,,,4883
xbar_34,xbar,4_cts,11.4,0.0,5.0,,,71826
xbar_34,xbar,5_1_grt,23.1,0.0,7.4,3999,,72544
xbar_34,xbar,5_2_route,30.2,0.0,4.8,,0,72544
xbar_34,xbar,5_3_eco,30.3,0.0,8.1,,0,72584
xbar_34,xbar,5_4_leakage,12.1,0.0,8.1,,,72584
xbar_34,xbar,6_final,12.1,0.0,8.1,,,72584
xbar_35,xbar,5_4_leakage,12.1,0.0,8.1,,,72584
xbar_35,xbar,6_final,12.1,0.0,8.1,,,72584
xbar_36,xbar,5_3_eco,30.3,0.0,8.1,,0,72599
xbar_36,xbar,5_4_leakage,12.1,0.0,8.1,,,72599
xbar_36,xbar,6_final,12.1,0.0,8.1,,,72599
xbar_37,xbar,4_cts,19.6,0.0,5.1,,,71973
xbar_37,xbar,5_1_grt,12.8,0.0,6.5,4392,,72566
xbar_37,xbar,5_2_route,5.3,0.0,5.1,,0,72566
xbar_37,xbar,5_3_eco,25.0,0.0,8.3,,0,72632
xbar_37,xbar,5_4_leakage,12.0,0.0,8.3,,,72632
xbar_37,xbar,6_final,12.0,0.0,8.3,,,72632
vault_pair_16,vault_pair,5_4_leakage,2.9,0.0,7.9,,,4883
vault_pair_16,vault_pair,6_final,2.9,0.0,7.9,,,4883
xbar_38,xbar,3_place,-97.8,-898.0,,,,71593
xbar_38,xbar,5_1_grt,-40.1,-233.7,6.9,2962,,73293
xbar_38,xbar,5_2_route,-32.0,-105.9,-1.3,,2121,73293
xbar_38,xbar,5_3_eco,-9.4,-9.4,7.6,,,73370
xbar_39,xbar,5_1_grt,-52.4,-1102.6,,,,
xbar_39,xbar,5_2_route,-46.9,-308.8,,,363,
xbar_39,xbar,5_3_eco,18.9,0.0,6.2,,0,
xbar_39,xbar,6_final,12.0,0.0,6.2,,,
vault_pair_17,vault_pair,5_4_leakage,2.9,0.0,7.9,,,4883
vault_pair_17,vault_pair,6_final,2.9,0.0,7.9,,,4883
xbar_40,xbar,5_1_grt,12.8,0.0,6.5,4392,,72566
xbar_40,xbar,5_2_route,5.3,0.0,5.1,,0,72566
xbar_40,xbar,5_3_eco,25.0,0.0,8.3,,0,72632
xbar_40,xbar,5_4_leakage,11.3,0.0,8.3,,,72632
xbar_40,xbar,6_final,11.3,0.0,8.3,,,72632
xbar_41,xbar,3_place,-151.1,-26056.2,,,,71671
xbar_41,xbar,5_1_grt,17.9,0.0,6.7,4101,,72682
xbar_41,xbar,5_2_route,39.4,0.0,5.7,,0,72682
xbar_41,xbar,5_3_eco,39.5,0.0,9.5,,0,72732
xbar_41,xbar,5_4_leakage,11.5,0.0,9.5,,,72732
xbar_41,xbar,6_final,11.5,0.0,9.5,,,72732
xbar_42,xbar,6_final,12.0,0.0,8.8,,,72754
xbar_43,xbar,3_place,-151.4,-25882.0,,,,71691
xbar_43,xbar,4_cts,18.7,0.0,5.3,,,71933
xbar_43,xbar,5_1_grt,8.2,0.0,6.7,2543,,73102
xbar_43,xbar,5_2_route,14.5,0.0,2.2,,0,73102
xbar_43,xbar,5_3_eco,14.0,0.0,10.1,,0,73207
xbar_43,xbar,5_4_leakage,12.0,0.0,10.1,,,73207
xbar_43,xbar,6_final,12.0,0.0,10.1,,,73207
xbar_44,xbar,5_3_eco,14.4,0.0,10.1,,0,73210
xbar_44,xbar,5_4_leakage,12.0,0.0,10.1,,,73210
xbar_44,xbar,6_final,12.0,0.0,10.1,,,73210
