.. Written by tools/spare_table.tcl (make spare-table) from bpm_chip.odb

.. list-table:: Spare cells by type
   :header-rows: 1

   * - cell
     - count
   * - ``sg13g2_a21oi_1``
     - 14
   * - ``sg13g2_buf_4``
     - 27
   * - ``sg13g2_dfrbp_1``
     - 54
   * - ``sg13g2_inv_1``
     - 54
   * - ``sg13g2_mux2_1``
     - 27
   * - ``sg13g2_nand2_1``
     - 108
   * - ``sg13g2_nor2_1``
     - 54
   * - ``sg13g2_o21ai_1``
     - 13
   * - ``sg13g2_tiehi``
     - 27
   * - ``sg13g2_tielo``
     - 108
   * - ``sg13g2_xor2_1``
     - 27
   * - all, in 27 clusters
     - 513

.. list-table:: Spare cells by cluster, lower left corners
   :header-rows: 1

   * - cell
     - name
     - x (um)
     - y (um)
     - orientation
     - cluster
   * - ``sg13g2_a21oi_1``
     - ``spare_00_00_aoi_0``
     - 480.000
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_buf_4``
     - ``spare_00_00_buf_0``
     - 491.040
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_00_flop_0``
     - 494.880
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_00_flop_1``
     - 465.600
     - 529.200
     - R0
     - 0, 0
   * - ``sg13g2_inv_1``
     - ``spare_00_00_inv_0``
     - 477.120
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_inv_1``
     - ``spare_00_00_inv_1``
     - 478.560
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_mux2_1``
     - ``spare_00_00_mux_0``
     - 482.400
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_nand2_1``
     - ``spare_00_00_nand2_0``
     - 465.600
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_nand2_1``
     - ``spare_00_00_nand2_1``
     - 467.520
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_nand2_1``
     - ``spare_00_00_nand2_2``
     - 469.440
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_nand2_1``
     - ``spare_00_00_nand2_3``
     - 471.360
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_nor2_1``
     - ``spare_00_00_nor2_0``
     - 473.280
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_nor2_1``
     - ``spare_00_00_nor2_1``
     - 475.200
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_tiehi``
     - ``spare_00_00_tiehi_0``
     - 483.840
     - 532.980
     - MX
     - 0, 0
   * - ``sg13g2_tielo``
     - ``spare_00_00_tielo_0``
     - 476.160
     - 532.980
     - MX
     - 0, 0
   * - ``sg13g2_tielo``
     - ``spare_00_00_tielo_1``
     - 478.080
     - 532.980
     - MX
     - 0, 0
   * - ``sg13g2_tielo``
     - ``spare_00_00_tielo_2``
     - 480.000
     - 532.980
     - MX
     - 0, 0
   * - ``sg13g2_tielo``
     - ``spare_00_00_tielo_3``
     - 481.920
     - 532.980
     - MX
     - 0, 0
   * - ``sg13g2_xor2_1``
     - ``spare_00_00_xor_0``
     - 487.200
     - 525.420
     - MX
     - 0, 0
   * - ``sg13g2_buf_4``
     - ``spare_00_01_buf_0``
     - 500.640
     - 725.760
     - R0
     - 0, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_01_flop_0``
     - 504.480
     - 729.540
     - MX
     - 0, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_01_flop_1``
     - 475.200
     - 733.320
     - R0
     - 0, 1
   * - ``sg13g2_inv_1``
     - ``spare_00_01_inv_0``
     - 495.360
     - 729.540
     - MX
     - 0, 1
   * - ``sg13g2_inv_1``
     - ``spare_00_01_inv_1``
     - 489.120
     - 733.320
     - R0
     - 0, 1
   * - ``sg13g2_mux2_1``
     - ``spare_00_01_mux_0``
     - 494.880
     - 725.760
     - R0
     - 0, 1
   * - ``sg13g2_nand2_1``
     - ``spare_00_01_nand2_0``
     - 473.280
     - 733.320
     - R0
     - 0, 1
   * - ``sg13g2_nand2_1``
     - ``spare_00_01_nand2_1``
     - 474.240
     - 725.760
     - R0
     - 0, 1
   * - ``sg13g2_nand2_1``
     - ``spare_00_01_nand2_2``
     - 479.040
     - 721.980
     - MX
     - 0, 1
   * - ``sg13g2_nand2_1``
     - ``spare_00_01_nand2_3``
     - 476.160
     - 725.760
     - R0
     - 0, 1
   * - ``sg13g2_nor2_1``
     - ``spare_00_01_nor2_0``
     - 480.960
     - 721.980
     - MX
     - 0, 1
   * - ``sg13g2_nor2_1``
     - ``spare_00_01_nor2_1``
     - 484.800
     - 721.980
     - MX
     - 0, 1
   * - ``sg13g2_o21ai_1``
     - ``spare_00_01_oai_0``
     - 489.600
     - 721.980
     - MX
     - 0, 1
   * - ``sg13g2_tiehi``
     - ``spare_00_01_tiehi_0``
     - 492.000
     - 737.100
     - MX
     - 0, 1
   * - ``sg13g2_tielo``
     - ``spare_00_01_tielo_0``
     - 484.320
     - 737.100
     - MX
     - 0, 1
   * - ``sg13g2_tielo``
     - ``spare_00_01_tielo_1``
     - 486.240
     - 737.100
     - MX
     - 0, 1
   * - ``sg13g2_tielo``
     - ``spare_00_01_tielo_2``
     - 488.160
     - 737.100
     - MX
     - 0, 1
   * - ``sg13g2_tielo``
     - ``spare_00_01_tielo_3``
     - 490.080
     - 737.100
     - MX
     - 0, 1
   * - ``sg13g2_xor2_1``
     - ``spare_00_01_xor_0``
     - 496.800
     - 721.980
     - MX
     - 0, 1
   * - ``sg13g2_a21oi_1``
     - ``spare_00_02_aoi_0``
     - 477.600
     - 986.580
     - MX
     - 0, 2
   * - ``sg13g2_buf_4``
     - ``spare_00_02_buf_0``
     - 490.560
     - 982.800
     - R0
     - 0, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_02_flop_0``
     - 494.400
     - 982.800
     - R0
     - 0, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_02_flop_1``
     - 465.120
     - 982.800
     - R0
     - 0, 2
   * - ``sg13g2_inv_1``
     - ``spare_00_02_inv_0``
     - 475.200
     - 971.460
     - MX
     - 0, 2
   * - ``sg13g2_inv_1``
     - ``spare_00_02_inv_1``
     - 476.160
     - 986.580
     - MX
     - 0, 2
   * - ``sg13g2_mux2_1``
     - ``spare_00_02_mux_0``
     - 481.920
     - 982.800
     - R0
     - 0, 2
   * - ``sg13g2_nand2_1``
     - ``spare_00_02_nand2_0``
     - 461.280
     - 979.020
     - MX
     - 0, 2
   * - ``sg13g2_nand2_1``
     - ``spare_00_02_nand2_1``
     - 458.880
     - 982.800
     - R0
     - 0, 2
   * - ``sg13g2_nand2_1``
     - ``spare_00_02_nand2_2``
     - 467.520
     - 990.360
     - R0
     - 0, 2
   * - ``sg13g2_nand2_1``
     - ``spare_00_02_nand2_3``
     - 460.800
     - 982.800
     - R0
     - 0, 2
   * - ``sg13g2_nor2_1``
     - ``spare_00_02_nor2_0``
     - 468.480
     - 986.580
     - MX
     - 0, 2
   * - ``sg13g2_nor2_1``
     - ``spare_00_02_nor2_1``
     - 469.920
     - 979.020
     - MX
     - 0, 2
   * - ``sg13g2_tiehi``
     - ``spare_00_02_tiehi_0``
     - 486.720
     - 990.360
     - R0
     - 0, 2
   * - ``sg13g2_tielo``
     - ``spare_00_02_tielo_0``
     - 470.400
     - 986.580
     - MX
     - 0, 2
   * - ``sg13g2_tielo``
     - ``spare_00_02_tielo_1``
     - 474.720
     - 990.360
     - R0
     - 0, 2
   * - ``sg13g2_tielo``
     - ``spare_00_02_tielo_2``
     - 478.560
     - 990.360
     - R0
     - 0, 2
   * - ``sg13g2_tielo``
     - ``spare_00_02_tielo_3``
     - 484.800
     - 990.360
     - R0
     - 0, 2
   * - ``sg13g2_xor2_1``
     - ``spare_00_02_xor_0``
     - 486.720
     - 982.800
     - R0
     - 0, 2
   * - ``sg13g2_a21oi_1``
     - ``spare_00_06_aoi_0``
     - 498.240
     - 1935.360
     - R0
     - 0, 6
   * - ``sg13g2_buf_4``
     - ``spare_00_06_buf_0``
     - 509.280
     - 1935.360
     - R0
     - 0, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_06_flop_0``
     - 513.120
     - 1946.700
     - MX
     - 0, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_06_flop_1``
     - 483.840
     - 1942.920
     - R0
     - 0, 6
   * - ``sg13g2_inv_1``
     - ``spare_00_06_inv_0``
     - 492.960
     - 1946.700
     - MX
     - 0, 6
   * - ``sg13g2_inv_1``
     - ``spare_00_06_inv_1``
     - 494.400
     - 1946.700
     - MX
     - 0, 6
   * - ``sg13g2_mux2_1``
     - ``spare_00_06_mux_0``
     - 500.640
     - 1935.360
     - R0
     - 0, 6
   * - ``sg13g2_nand2_1``
     - ``spare_00_06_nand2_0``
     - 480.000
     - 1942.920
     - R0
     - 0, 6
   * - ``sg13g2_nand2_1``
     - ``spare_00_06_nand2_1``
     - 475.680
     - 1939.140
     - MX
     - 0, 6
   * - ``sg13g2_nand2_1``
     - ``spare_00_06_nand2_2``
     - 477.600
     - 1939.140
     - MX
     - 0, 6
   * - ``sg13g2_nand2_1``
     - ``spare_00_06_nand2_3``
     - 481.920
     - 1942.920
     - R0
     - 0, 6
   * - ``sg13g2_nor2_1``
     - ``spare_00_06_nor2_0``
     - 479.520
     - 1939.140
     - MX
     - 0, 6
   * - ``sg13g2_nor2_1``
     - ``spare_00_06_nor2_1``
     - 481.440
     - 1939.140
     - MX
     - 0, 6
   * - ``sg13g2_tiehi``
     - ``spare_00_06_tiehi_0``
     - 505.440
     - 1946.700
     - MX
     - 0, 6
   * - ``sg13g2_tielo``
     - ``spare_00_06_tielo_0``
     - 495.840
     - 1946.700
     - MX
     - 0, 6
   * - ``sg13g2_tielo``
     - ``spare_00_06_tielo_1``
     - 497.760
     - 1946.700
     - MX
     - 0, 6
   * - ``sg13g2_tielo``
     - ``spare_00_06_tielo_2``
     - 501.600
     - 1946.700
     - MX
     - 0, 6
   * - ``sg13g2_tielo``
     - ``spare_00_06_tielo_3``
     - 503.520
     - 1946.700
     - MX
     - 0, 6
   * - ``sg13g2_xor2_1``
     - ``spare_00_06_xor_0``
     - 504.960
     - 1939.140
     - MX
     - 0, 6
   * - ``sg13g2_buf_4``
     - ``spare_00_07_buf_0``
     - 512.640
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_07_flop_0``
     - 518.880
     - 2241.540
     - MX
     - 0, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_07_flop_1``
     - 489.120
     - 2249.100
     - MX
     - 0, 7
   * - ``sg13g2_inv_1``
     - ``spare_00_07_inv_0``
     - 499.200
     - 2241.540
     - MX
     - 0, 7
   * - ``sg13g2_inv_1``
     - ``spare_00_07_inv_1``
     - 500.640
     - 2241.540
     - MX
     - 0, 7
   * - ``sg13g2_mux2_1``
     - ``spare_00_07_mux_0``
     - 505.920
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_nand2_1``
     - ``spare_00_07_nand2_0``
     - 489.120
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_nand2_1``
     - ``spare_00_07_nand2_1``
     - 491.040
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_nand2_1``
     - ``spare_00_07_nand2_2``
     - 492.960
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_nand2_1``
     - ``spare_00_07_nand2_3``
     - 494.880
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_nor2_1``
     - ``spare_00_07_nor2_0``
     - 496.800
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_nor2_1``
     - ``spare_00_07_nor2_1``
     - 498.720
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_o21ai_1``
     - ``spare_00_07_oai_0``
     - 503.520
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_tiehi``
     - ``spare_00_07_tiehi_0``
     - 510.720
     - 2256.660
     - MX
     - 0, 7
   * - ``sg13g2_tielo``
     - ``spare_00_07_tielo_0``
     - 500.160
     - 2252.880
     - R0
     - 0, 7
   * - ``sg13g2_tielo``
     - ``spare_00_07_tielo_1``
     - 501.600
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_tielo``
     - ``spare_00_07_tielo_2``
     - 503.520
     - 2256.660
     - MX
     - 0, 7
   * - ``sg13g2_tielo``
     - ``spare_00_07_tielo_3``
     - 505.440
     - 2256.660
     - MX
     - 0, 7
   * - ``sg13g2_xor2_1``
     - ``spare_00_07_xor_0``
     - 509.760
     - 2237.760
     - R0
     - 0, 7
   * - ``sg13g2_buf_4``
     - ``spare_01_00_buf_0``
     - 789.600
     - 495.180
     - MX
     - 1, 0
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_00_flop_0``
     - 793.440
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_00_flop_1``
     - 765.600
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_inv_1``
     - ``spare_01_00_inv_0``
     - 774.720
     - 495.180
     - MX
     - 1, 0
   * - ``sg13g2_inv_1``
     - ``spare_01_00_inv_1``
     - 778.080
     - 495.180
     - MX
     - 1, 0
   * - ``sg13g2_mux2_1``
     - ``spare_01_00_mux_0``
     - 779.040
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_nand2_1``
     - ``spare_01_00_nand2_0``
     - 765.120
     - 495.180
     - MX
     - 1, 0
   * - ``sg13g2_nand2_1``
     - ``spare_01_00_nand2_1``
     - 763.200
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_nand2_1``
     - ``spare_01_00_nand2_2``
     - 765.120
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_nand2_1``
     - ``spare_01_00_nand2_3``
     - 767.040
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_nor2_1``
     - ``spare_01_00_nor2_0``
     - 768.960
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_nor2_1``
     - ``spare_01_00_nor2_1``
     - 770.880
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_o21ai_1``
     - ``spare_01_00_oai_0``
     - 776.640
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_tiehi``
     - ``spare_01_00_tiehi_0``
     - 790.080
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_tielo``
     - ``spare_01_00_tielo_0``
     - 779.520
     - 495.180
     - MX
     - 1, 0
   * - ``sg13g2_tielo``
     - ``spare_01_00_tielo_1``
     - 774.720
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_tielo``
     - ``spare_01_00_tielo_2``
     - 783.360
     - 506.520
     - R0
     - 1, 0
   * - ``sg13g2_tielo``
     - ``spare_01_00_tielo_3``
     - 785.280
     - 506.520
     - R0
     - 1, 0
   * - ``sg13g2_xor2_1``
     - ``spare_01_00_xor_0``
     - 785.760
     - 495.180
     - MX
     - 1, 0
   * - ``sg13g2_a21oi_1``
     - ``spare_01_01_aoi_0``
     - 737.280
     - 740.880
     - R0
     - 1, 1
   * - ``sg13g2_buf_4``
     - ``spare_01_01_buf_0``
     - 748.320
     - 740.880
     - R0
     - 1, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_01_flop_0``
     - 752.160
     - 740.880
     - R0
     - 1, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_01_flop_1``
     - 720.960
     - 744.660
     - MX
     - 1, 1
   * - ``sg13g2_inv_1``
     - ``spare_01_01_inv_0``
     - 736.800
     - 763.560
     - R0
     - 1, 1
   * - ``sg13g2_inv_1``
     - ``spare_01_01_inv_1``
     - 749.280
     - 737.100
     - MX
     - 1, 1
   * - ``sg13g2_mux2_1``
     - ``spare_01_01_mux_0``
     - 739.680
     - 740.880
     - R0
     - 1, 1
   * - ``sg13g2_nand2_1``
     - ``spare_01_01_nand2_0``
     - 719.040
     - 744.660
     - MX
     - 1, 1
   * - ``sg13g2_nand2_1``
     - ``spare_01_01_nand2_1``
     - 719.520
     - 737.100
     - MX
     - 1, 1
   * - ``sg13g2_nand2_1``
     - ``spare_01_01_nand2_2``
     - 723.840
     - 733.320
     - R0
     - 1, 1
   * - ``sg13g2_nand2_1``
     - ``spare_01_01_nand2_3``
     - 725.760
     - 733.320
     - R0
     - 1, 1
   * - ``sg13g2_nor2_1``
     - ``spare_01_01_nor2_0``
     - 727.680
     - 733.320
     - R0
     - 1, 1
   * - ``sg13g2_nor2_1``
     - ``spare_01_01_nor2_1``
     - 729.600
     - 733.320
     - R0
     - 1, 1
   * - ``sg13g2_tiehi``
     - ``spare_01_01_tiehi_0``
     - 744.960
     - 748.440
     - R0
     - 1, 1
   * - ``sg13g2_tielo``
     - ``spare_01_01_tielo_0``
     - 733.920
     - 752.220
     - MX
     - 1, 1
   * - ``sg13g2_tielo``
     - ``spare_01_01_tielo_1``
     - 731.520
     - 733.320
     - R0
     - 1, 1
   * - ``sg13g2_tielo``
     - ``spare_01_01_tielo_2``
     - 739.200
     - 748.440
     - R0
     - 1, 1
   * - ``sg13g2_tielo``
     - ``spare_01_01_tielo_3``
     - 741.120
     - 748.440
     - R0
     - 1, 1
   * - ``sg13g2_xor2_1``
     - ``spare_01_01_xor_0``
     - 744.480
     - 740.880
     - R0
     - 1, 1
   * - ``sg13g2_buf_4``
     - ``spare_01_02_buf_0``
     - 750.240
     - 986.580
     - MX
     - 1, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_02_flop_0``
     - 754.080
     - 986.580
     - MX
     - 1, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_02_flop_1``
     - 724.800
     - 990.360
     - R0
     - 1, 2
   * - ``sg13g2_inv_1``
     - ``spare_01_02_inv_0``
     - 736.320
     - 979.020
     - MX
     - 1, 2
   * - ``sg13g2_inv_1``
     - ``spare_01_02_inv_1``
     - 738.720
     - 990.360
     - R0
     - 1, 2
   * - ``sg13g2_mux2_1``
     - ``spare_01_02_mux_0``
     - 741.600
     - 986.580
     - MX
     - 1, 2
   * - ``sg13g2_nand2_1``
     - ``spare_01_02_nand2_0``
     - 722.400
     - 982.800
     - R0
     - 1, 2
   * - ``sg13g2_nand2_1``
     - ``spare_01_02_nand2_1``
     - 722.880
     - 990.360
     - R0
     - 1, 2
   * - ``sg13g2_nand2_1``
     - ``spare_01_02_nand2_2``
     - 724.320
     - 982.800
     - R0
     - 1, 2
   * - ``sg13g2_nand2_1``
     - ``spare_01_02_nand2_3``
     - 728.160
     - 997.920
     - R0
     - 1, 2
   * - ``sg13g2_nor2_1``
     - ``spare_01_02_nor2_0``
     - 732.480
     - 979.020
     - MX
     - 1, 2
   * - ``sg13g2_nor2_1``
     - ``spare_01_02_nor2_1``
     - 734.400
     - 982.800
     - R0
     - 1, 2
   * - ``sg13g2_o21ai_1``
     - ``spare_01_02_oai_0``
     - 739.200
     - 986.580
     - MX
     - 1, 2
   * - ``sg13g2_tiehi``
     - ``spare_01_02_tiehi_0``
     - 746.880
     - 994.140
     - MX
     - 1, 2
   * - ``sg13g2_tielo``
     - ``spare_01_02_tielo_0``
     - 734.880
     - 994.140
     - MX
     - 1, 2
   * - ``sg13g2_tielo``
     - ``spare_01_02_tielo_1``
     - 737.280
     - 986.580
     - MX
     - 1, 2
   * - ``sg13g2_tielo``
     - ``spare_01_02_tielo_2``
     - 742.560
     - 997.920
     - R0
     - 1, 2
   * - ``sg13g2_tielo``
     - ``spare_01_02_tielo_3``
     - 743.040
     - 994.140
     - MX
     - 1, 2
   * - ``sg13g2_xor2_1``
     - ``spare_01_02_xor_0``
     - 746.400
     - 986.580
     - MX
     - 1, 2
   * - ``sg13g2_buf_4``
     - ``spare_01_06_buf_0``
     - 756.000
     - 1992.060
     - MX
     - 1, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_06_flop_0``
     - 759.840
     - 1992.060
     - MX
     - 1, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_06_flop_1``
     - 729.120
     - 1995.840
     - R0
     - 1, 6
   * - ``sg13g2_inv_1``
     - ``spare_01_06_inv_0``
     - 728.160
     - 1988.280
     - R0
     - 1, 6
   * - ``sg13g2_inv_1``
     - ``spare_01_06_inv_1``
     - 743.520
     - 1973.160
     - R0
     - 1, 6
   * - ``sg13g2_mux2_1``
     - ``spare_01_06_mux_0``
     - 747.360
     - 1992.060
     - MX
     - 1, 6
   * - ``sg13g2_nand2_1``
     - ``spare_01_06_nand2_0``
     - 724.320
     - 1992.060
     - MX
     - 1, 6
   * - ``sg13g2_nand2_1``
     - ``spare_01_06_nand2_1``
     - 732.480
     - 1984.500
     - MX
     - 1, 6
   * - ``sg13g2_nand2_1``
     - ``spare_01_06_nand2_2``
     - 726.240
     - 1992.060
     - MX
     - 1, 6
   * - ``sg13g2_nand2_1``
     - ``spare_01_06_nand2_3``
     - 734.880
     - 1984.500
     - MX
     - 1, 6
   * - ``sg13g2_nor2_1``
     - ``spare_01_06_nor2_0``
     - 736.800
     - 1984.500
     - MX
     - 1, 6
   * - ``sg13g2_nor2_1``
     - ``spare_01_06_nor2_1``
     - 738.720
     - 1984.500
     - MX
     - 1, 6
   * - ``sg13g2_o21ai_1``
     - ``spare_01_06_oai_0``
     - 746.400
     - 1988.280
     - R0
     - 1, 6
   * - ``sg13g2_tiehi``
     - ``spare_01_06_tiehi_0``
     - 754.080
     - 1999.620
     - MX
     - 1, 6
   * - ``sg13g2_tielo``
     - ``spare_01_06_tielo_0``
     - 741.120
     - 2003.400
     - R0
     - 1, 6
   * - ``sg13g2_tielo``
     - ``spare_01_06_tielo_1``
     - 744.960
     - 2003.400
     - R0
     - 1, 6
   * - ``sg13g2_tielo``
     - ``spare_01_06_tielo_2``
     - 746.880
     - 2003.400
     - R0
     - 1, 6
   * - ``sg13g2_tielo``
     - ``spare_01_06_tielo_3``
     - 748.800
     - 2003.400
     - R0
     - 1, 6
   * - ``sg13g2_xor2_1``
     - ``spare_01_06_xor_0``
     - 752.160
     - 1992.060
     - MX
     - 1, 6
   * - ``sg13g2_a21oi_1``
     - ``spare_01_07_aoi_0``
     - 745.440
     - 2233.980
     - MX
     - 1, 7
   * - ``sg13g2_buf_4``
     - ``spare_01_07_buf_0``
     - 756.480
     - 2252.880
     - R0
     - 1, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_07_flop_0``
     - 758.880
     - 2237.760
     - R0
     - 1, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_07_flop_1``
     - 731.040
     - 2245.320
     - R0
     - 1, 7
   * - ``sg13g2_inv_1``
     - ``spare_01_07_inv_0``
     - 729.600
     - 2245.320
     - R0
     - 1, 7
   * - ``sg13g2_inv_1``
     - ``spare_01_07_inv_1``
     - 743.520
     - 2252.880
     - R0
     - 1, 7
   * - ``sg13g2_mux2_1``
     - ``spare_01_07_mux_0``
     - 747.840
     - 2241.540
     - MX
     - 1, 7
   * - ``sg13g2_nand2_1``
     - ``spare_01_07_nand2_0``
     - 730.560
     - 2233.980
     - MX
     - 1, 7
   * - ``sg13g2_nand2_1``
     - ``spare_01_07_nand2_1``
     - 728.160
     - 2237.760
     - R0
     - 1, 7
   * - ``sg13g2_nand2_1``
     - ``spare_01_07_nand2_2``
     - 723.840
     - 2245.320
     - R0
     - 1, 7
   * - ``sg13g2_nand2_1``
     - ``spare_01_07_nand2_3``
     - 733.440
     - 2237.760
     - R0
     - 1, 7
   * - ``sg13g2_nor2_1``
     - ``spare_01_07_nor2_0``
     - 745.920
     - 2241.540
     - MX
     - 1, 7
   * - ``sg13g2_nor2_1``
     - ``spare_01_07_nor2_1``
     - 740.640
     - 2249.100
     - MX
     - 1, 7
   * - ``sg13g2_tiehi``
     - ``spare_01_07_tiehi_0``
     - 752.640
     - 2252.880
     - R0
     - 1, 7
   * - ``sg13g2_tielo``
     - ``spare_01_07_tielo_0``
     - 741.600
     - 2260.440
     - R0
     - 1, 7
   * - ``sg13g2_tielo``
     - ``spare_01_07_tielo_1``
     - 744.960
     - 2252.880
     - R0
     - 1, 7
   * - ``sg13g2_tielo``
     - ``spare_01_07_tielo_2``
     - 749.760
     - 2252.880
     - R0
     - 1, 7
   * - ``sg13g2_tielo``
     - ``spare_01_07_tielo_3``
     - 747.840
     - 2249.100
     - MX
     - 1, 7
   * - ``sg13g2_xor2_1``
     - ``spare_01_07_xor_0``
     - 751.680
     - 2249.100
     - MX
     - 1, 7
   * - ``sg13g2_a21oi_1``
     - ``spare_02_04_aoi_0``
     - 1053.600
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_buf_4``
     - ``spare_02_04_buf_0``
     - 1072.800
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_04_flop_0``
     - 1069.440
     - 1485.540
     - MX
     - 2, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_04_flop_1``
     - 1040.160
     - 1493.100
     - MX
     - 2, 4
   * - ``sg13g2_inv_1``
     - ``spare_02_04_inv_0``
     - 1054.080
     - 1481.760
     - R0
     - 2, 4
   * - ``sg13g2_inv_1``
     - ``spare_02_04_inv_1``
     - 1049.760
     - 1485.540
     - MX
     - 2, 4
   * - ``sg13g2_mux2_1``
     - ``spare_02_04_mux_0``
     - 1061.280
     - 1485.540
     - MX
     - 2, 4
   * - ``sg13g2_nand2_1``
     - ``spare_02_04_nand2_0``
     - 1040.160
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_nand2_1``
     - ``spare_02_04_nand2_1``
     - 1042.080
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_nand2_1``
     - ``spare_02_04_nand2_2``
     - 1044.000
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_nand2_1``
     - ``spare_02_04_nand2_3``
     - 1045.920
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_nor2_1``
     - ``spare_02_04_nor2_0``
     - 1047.840
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_nor2_1``
     - ``spare_02_04_nor2_1``
     - 1049.760
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_tiehi``
     - ``spare_02_04_tiehi_0``
     - 1058.400
     - 1496.880
     - R0
     - 2, 4
   * - ``sg13g2_tielo``
     - ``spare_02_04_tielo_0``
     - 1051.680
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_tielo``
     - ``spare_02_04_tielo_1``
     - 1052.640
     - 1496.880
     - R0
     - 2, 4
   * - ``sg13g2_tielo``
     - ``spare_02_04_tielo_2``
     - 1054.560
     - 1496.880
     - R0
     - 2, 4
   * - ``sg13g2_tielo``
     - ``spare_02_04_tielo_3``
     - 1056.480
     - 1496.880
     - R0
     - 2, 4
   * - ``sg13g2_xor2_1``
     - ``spare_02_04_xor_0``
     - 1051.200
     - 1485.540
     - MX
     - 2, 4
   * - ``sg13g2_a21oi_1``
     - ``spare_02_06_aoi_0``
     - 988.800
     - 1992.060
     - MX
     - 2, 6
   * - ``sg13g2_buf_4``
     - ``spare_02_06_buf_0``
     - 999.840
     - 1992.060
     - MX
     - 2, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_06_flop_0``
     - 1006.080
     - 1995.840
     - R0
     - 2, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_06_flop_1``
     - 974.400
     - 1999.620
     - MX
     - 2, 6
   * - ``sg13g2_inv_1``
     - ``spare_02_06_inv_0``
     - 985.920
     - 2003.400
     - R0
     - 2, 6
   * - ``sg13g2_inv_1``
     - ``spare_02_06_inv_1``
     - 987.360
     - 1992.060
     - MX
     - 2, 6
   * - ``sg13g2_mux2_1``
     - ``spare_02_06_mux_0``
     - 991.200
     - 1992.060
     - MX
     - 2, 6
   * - ``sg13g2_nand2_1``
     - ``spare_02_06_nand2_0``
     - 972.480
     - 1999.620
     - MX
     - 2, 6
   * - ``sg13g2_nand2_1``
     - ``spare_02_06_nand2_1``
     - 976.320
     - 1988.280
     - R0
     - 2, 6
   * - ``sg13g2_nand2_1``
     - ``spare_02_06_nand2_2``
     - 978.240
     - 1988.280
     - R0
     - 2, 6
   * - ``sg13g2_nand2_1``
     - ``spare_02_06_nand2_3``
     - 979.200
     - 1992.060
     - MX
     - 2, 6
   * - ``sg13g2_nor2_1``
     - ``spare_02_06_nor2_0``
     - 981.120
     - 1992.060
     - MX
     - 2, 6
   * - ``sg13g2_nor2_1``
     - ``spare_02_06_nor2_1``
     - 984.960
     - 1992.060
     - MX
     - 2, 6
   * - ``sg13g2_tiehi``
     - ``spare_02_06_tiehi_0``
     - 994.560
     - 1999.620
     - MX
     - 2, 6
   * - ``sg13g2_tielo``
     - ``spare_02_06_tielo_0``
     - 988.320
     - 2003.400
     - R0
     - 2, 6
   * - ``sg13g2_tielo``
     - ``spare_02_06_tielo_1``
     - 988.800
     - 1999.620
     - MX
     - 2, 6
   * - ``sg13g2_tielo``
     - ``spare_02_06_tielo_2``
     - 990.720
     - 1999.620
     - MX
     - 2, 6
   * - ``sg13g2_tielo``
     - ``spare_02_06_tielo_3``
     - 992.640
     - 1999.620
     - MX
     - 2, 6
   * - ``sg13g2_xor2_1``
     - ``spare_02_06_xor_0``
     - 996.000
     - 1992.060
     - MX
     - 2, 6
   * - ``sg13g2_buf_4``
     - ``spare_02_07_buf_0``
     - 1002.720
     - 2241.540
     - MX
     - 2, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_07_flop_0``
     - 1006.560
     - 2237.760
     - R0
     - 2, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_07_flop_1``
     - 977.280
     - 2249.100
     - MX
     - 2, 7
   * - ``sg13g2_inv_1``
     - ``spare_02_07_inv_0``
     - 980.160
     - 2230.200
     - R0
     - 2, 7
   * - ``sg13g2_inv_1``
     - ``spare_02_07_inv_1``
     - 998.880
     - 2237.760
     - R0
     - 2, 7
   * - ``sg13g2_mux2_1``
     - ``spare_02_07_mux_0``
     - 994.080
     - 2237.760
     - R0
     - 2, 7
   * - ``sg13g2_nand2_1``
     - ``spare_02_07_nand2_0``
     - 970.560
     - 2245.320
     - R0
     - 2, 7
   * - ``sg13g2_nand2_1``
     - ``spare_02_07_nand2_1``
     - 975.840
     - 2233.980
     - MX
     - 2, 7
   * - ``sg13g2_nand2_1``
     - ``spare_02_07_nand2_2``
     - 972.480
     - 2245.320
     - R0
     - 2, 7
   * - ``sg13g2_nand2_1``
     - ``spare_02_07_nand2_3``
     - 976.800
     - 2241.540
     - MX
     - 2, 7
   * - ``sg13g2_nor2_1``
     - ``spare_02_07_nor2_0``
     - 978.720
     - 2241.540
     - MX
     - 2, 7
   * - ``sg13g2_nor2_1``
     - ``spare_02_07_nor2_1``
     - 980.640
     - 2241.540
     - MX
     - 2, 7
   * - ``sg13g2_o21ai_1``
     - ``spare_02_07_oai_0``
     - 991.680
     - 2233.980
     - MX
     - 2, 7
   * - ``sg13g2_tiehi``
     - ``spare_02_07_tiehi_0``
     - 995.520
     - 2249.100
     - MX
     - 2, 7
   * - ``sg13g2_tielo``
     - ``spare_02_07_tielo_0``
     - 989.760
     - 2233.980
     - MX
     - 2, 7
   * - ``sg13g2_tielo``
     - ``spare_02_07_tielo_1``
     - 993.120
     - 2256.660
     - MX
     - 2, 7
   * - ``sg13g2_tielo``
     - ``spare_02_07_tielo_2``
     - 991.680
     - 2249.100
     - MX
     - 2, 7
   * - ``sg13g2_tielo``
     - ``spare_02_07_tielo_3``
     - 993.600
     - 2249.100
     - MX
     - 2, 7
   * - ``sg13g2_xor2_1``
     - ``spare_02_07_xor_0``
     - 990.240
     - 2237.760
     - R0
     - 2, 7
   * - ``sg13g2_a21oi_1``
     - ``spare_03_03_aoi_0``
     - 1237.440
     - 1239.840
     - R0
     - 3, 3
   * - ``sg13g2_buf_4``
     - ``spare_03_03_buf_0``
     - 1249.440
     - 1243.620
     - MX
     - 3, 3
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_03_flop_0``
     - 1253.280
     - 1243.620
     - MX
     - 3, 3
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_03_flop_1``
     - 1224.000
     - 1251.180
     - MX
     - 3, 3
   * - ``sg13g2_inv_1``
     - ``spare_03_03_inv_0``
     - 1225.920
     - 1243.620
     - MX
     - 3, 3
   * - ``sg13g2_inv_1``
     - ``spare_03_03_inv_1``
     - 1240.320
     - 1236.060
     - MX
     - 3, 3
   * - ``sg13g2_mux2_1``
     - ``spare_03_03_mux_0``
     - 1244.160
     - 1243.620
     - MX
     - 3, 3
   * - ``sg13g2_nand2_1``
     - ``spare_03_03_nand2_0``
     - 1222.080
     - 1251.180
     - MX
     - 3, 3
   * - ``sg13g2_nand2_1``
     - ``spare_03_03_nand2_1``
     - 1225.920
     - 1254.960
     - R0
     - 3, 3
   * - ``sg13g2_nand2_1``
     - ``spare_03_03_nand2_2``
     - 1228.320
     - 1232.280
     - R0
     - 3, 3
   * - ``sg13g2_nand2_1``
     - ``spare_03_03_nand2_3``
     - 1223.520
     - 1239.840
     - R0
     - 3, 3
   * - ``sg13g2_nor2_1``
     - ``spare_03_03_nor2_0``
     - 1232.160
     - 1232.280
     - R0
     - 3, 3
   * - ``sg13g2_nor2_1``
     - ``spare_03_03_nor2_1``
     - 1225.440
     - 1239.840
     - R0
     - 3, 3
   * - ``sg13g2_tiehi``
     - ``spare_03_03_tiehi_0``
     - 1243.680
     - 1251.180
     - MX
     - 3, 3
   * - ``sg13g2_tielo``
     - ``spare_03_03_tielo_0``
     - 1236.480
     - 1236.060
     - MX
     - 3, 3
   * - ``sg13g2_tielo``
     - ``spare_03_03_tielo_1``
     - 1238.400
     - 1251.180
     - MX
     - 3, 3
   * - ``sg13g2_tielo``
     - ``spare_03_03_tielo_2``
     - 1235.040
     - 1247.400
     - R0
     - 3, 3
   * - ``sg13g2_tielo``
     - ``spare_03_03_tielo_3``
     - 1236.960
     - 1247.400
     - R0
     - 3, 3
   * - ``sg13g2_xor2_1``
     - ``spare_03_03_xor_0``
     - 1242.240
     - 1236.060
     - MX
     - 3, 3
   * - ``sg13g2_buf_4``
     - ``spare_03_04_buf_0``
     - 1253.760
     - 1493.100
     - MX
     - 3, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_04_flop_0``
     - 1257.600
     - 1485.540
     - MX
     - 3, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_04_flop_1``
     - 1228.320
     - 1489.320
     - R0
     - 3, 4
   * - ``sg13g2_inv_1``
     - ``spare_03_04_inv_0``
     - 1252.320
     - 1481.760
     - R0
     - 3, 4
   * - ``sg13g2_inv_1``
     - ``spare_03_04_inv_1``
     - 1246.080
     - 1477.980
     - MX
     - 3, 4
   * - ``sg13g2_mux2_1``
     - ``spare_03_04_mux_0``
     - 1245.120
     - 1485.540
     - MX
     - 3, 4
   * - ``sg13g2_nand2_1``
     - ``spare_03_04_nand2_0``
     - 1226.400
     - 1489.320
     - R0
     - 3, 4
   * - ``sg13g2_nand2_1``
     - ``spare_03_04_nand2_1``
     - 1222.080
     - 1485.540
     - MX
     - 3, 4
   * - ``sg13g2_nand2_1``
     - ``spare_03_04_nand2_2``
     - 1224.000
     - 1485.540
     - MX
     - 3, 4
   * - ``sg13g2_nand2_1``
     - ``spare_03_04_nand2_3``
     - 1225.920
     - 1485.540
     - MX
     - 3, 4
   * - ``sg13g2_nor2_1``
     - ``spare_03_04_nor2_0``
     - 1229.760
     - 1481.760
     - R0
     - 3, 4
   * - ``sg13g2_nor2_1``
     - ``spare_03_04_nor2_1``
     - 1231.680
     - 1481.760
     - R0
     - 3, 4
   * - ``sg13g2_o21ai_1``
     - ``spare_03_04_oai_0``
     - 1242.720
     - 1485.540
     - MX
     - 3, 4
   * - ``sg13g2_tiehi``
     - ``spare_03_04_tiehi_0``
     - 1249.920
     - 1496.880
     - R0
     - 3, 4
   * - ``sg13g2_tielo``
     - ``spare_03_04_tielo_0``
     - 1238.880
     - 1485.540
     - MX
     - 3, 4
   * - ``sg13g2_tielo``
     - ``spare_03_04_tielo_1``
     - 1240.800
     - 1485.540
     - MX
     - 3, 4
   * - ``sg13g2_tielo``
     - ``spare_03_04_tielo_2``
     - 1246.080
     - 1496.880
     - R0
     - 3, 4
   * - ``sg13g2_tielo``
     - ``spare_03_04_tielo_3``
     - 1248.000
     - 1496.880
     - R0
     - 3, 4
   * - ``sg13g2_xor2_1``
     - ``spare_03_04_xor_0``
     - 1249.920
     - 1493.100
     - MX
     - 3, 4
   * - ``sg13g2_a21oi_1``
     - ``spare_03_05_aoi_0``
     - 1237.920
     - 1697.220
     - MX
     - 3, 5
   * - ``sg13g2_buf_4``
     - ``spare_03_05_buf_0``
     - 1250.880
     - 1693.440
     - R0
     - 3, 5
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_05_flop_0``
     - 1254.720
     - 1693.440
     - R0
     - 3, 5
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_05_flop_1``
     - 1225.440
     - 1693.440
     - R0
     - 3, 5
   * - ``sg13g2_inv_1``
     - ``spare_03_05_inv_0``
     - 1242.240
     - 1682.100
     - MX
     - 3, 5
   * - ``sg13g2_inv_1``
     - ``spare_03_05_inv_1``
     - 1237.440
     - 1682.100
     - MX
     - 3, 5
   * - ``sg13g2_mux2_1``
     - ``spare_03_05_mux_0``
     - 1245.600
     - 1693.440
     - R0
     - 3, 5
   * - ``sg13g2_nand2_1``
     - ``spare_03_05_nand2_0``
     - 1219.680
     - 1693.440
     - R0
     - 3, 5
   * - ``sg13g2_nand2_1``
     - ``spare_03_05_nand2_1``
     - 1224.480
     - 1689.660
     - MX
     - 3, 5
   * - ``sg13g2_nand2_1``
     - ``spare_03_05_nand2_2``
     - 1226.400
     - 1689.660
     - MX
     - 3, 5
   * - ``sg13g2_nand2_1``
     - ``spare_03_05_nand2_3``
     - 1223.520
     - 1693.440
     - R0
     - 3, 5
   * - ``sg13g2_nor2_1``
     - ``spare_03_05_nor2_0``
     - 1232.640
     - 1685.880
     - R0
     - 3, 5
   * - ``sg13g2_nor2_1``
     - ``spare_03_05_nor2_1``
     - 1234.560
     - 1685.880
     - R0
     - 3, 5
   * - ``sg13g2_tiehi``
     - ``spare_03_05_tiehi_0``
     - 1249.920
     - 1701.000
     - R0
     - 3, 5
   * - ``sg13g2_tielo``
     - ``spare_03_05_tielo_0``
     - 1239.360
     - 1704.780
     - MX
     - 3, 5
   * - ``sg13g2_tielo``
     - ``spare_03_05_tielo_1``
     - 1241.280
     - 1704.780
     - MX
     - 3, 5
   * - ``sg13g2_tielo``
     - ``spare_03_05_tielo_2``
     - 1243.200
     - 1704.780
     - MX
     - 3, 5
   * - ``sg13g2_tielo``
     - ``spare_03_05_tielo_3``
     - 1245.120
     - 1689.660
     - MX
     - 3, 5
   * - ``sg13g2_xor2_1``
     - ``spare_03_05_xor_0``
     - 1247.040
     - 1685.880
     - R0
     - 3, 5
   * - ``sg13g2_buf_4``
     - ``spare_03_06_buf_0``
     - 1250.400
     - 1992.060
     - MX
     - 3, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_06_flop_0``
     - 1254.240
     - 1992.060
     - MX
     - 3, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_06_flop_1``
     - 1224.960
     - 1992.060
     - MX
     - 3, 6
   * - ``sg13g2_inv_1``
     - ``spare_03_06_inv_0``
     - 1236.480
     - 1984.500
     - MX
     - 3, 6
   * - ``sg13g2_inv_1``
     - ``spare_03_06_inv_1``
     - 1237.920
     - 1984.500
     - MX
     - 3, 6
   * - ``sg13g2_mux2_1``
     - ``spare_03_06_mux_0``
     - 1241.760
     - 1992.060
     - MX
     - 3, 6
   * - ``sg13g2_nand2_1``
     - ``spare_03_06_nand2_0``
     - 1224.000
     - 1988.280
     - R0
     - 3, 6
   * - ``sg13g2_nand2_1``
     - ``spare_03_06_nand2_1``
     - 1214.880
     - 1992.060
     - MX
     - 3, 6
   * - ``sg13g2_nand2_1``
     - ``spare_03_06_nand2_2``
     - 1216.800
     - 1992.060
     - MX
     - 3, 6
   * - ``sg13g2_nand2_1``
     - ``spare_03_06_nand2_3``
     - 1227.840
     - 1988.280
     - R0
     - 3, 6
   * - ``sg13g2_nor2_1``
     - ``spare_03_06_nor2_0``
     - 1229.760
     - 1988.280
     - R0
     - 3, 6
   * - ``sg13g2_nor2_1``
     - ``spare_03_06_nor2_1``
     - 1231.680
     - 1988.280
     - R0
     - 3, 6
   * - ``sg13g2_o21ai_1``
     - ``spare_03_06_oai_0``
     - 1239.360
     - 1992.060
     - MX
     - 3, 6
   * - ``sg13g2_tiehi``
     - ``spare_03_06_tiehi_0``
     - 1245.120
     - 1999.620
     - MX
     - 3, 6
   * - ``sg13g2_tielo``
     - ``spare_03_06_tielo_0``
     - 1238.880
     - 1988.280
     - R0
     - 3, 6
   * - ``sg13g2_tielo``
     - ``spare_03_06_tielo_1``
     - 1232.160
     - 1995.840
     - R0
     - 3, 6
   * - ``sg13g2_tielo``
     - ``spare_03_06_tielo_2``
     - 1240.800
     - 1988.280
     - R0
     - 3, 6
   * - ``sg13g2_tielo``
     - ``spare_03_06_tielo_3``
     - 1243.200
     - 1999.620
     - MX
     - 3, 6
   * - ``sg13g2_xor2_1``
     - ``spare_03_06_xor_0``
     - 1246.560
     - 1992.060
     - MX
     - 3, 6
   * - ``sg13g2_a21oi_1``
     - ``spare_03_07_aoi_0``
     - 1244.160
     - 2241.540
     - MX
     - 3, 7
   * - ``sg13g2_buf_4``
     - ``spare_03_07_buf_0``
     - 1255.200
     - 2241.540
     - MX
     - 3, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_07_flop_0``
     - 1259.040
     - 2241.540
     - MX
     - 3, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_07_flop_1``
     - 1229.760
     - 2245.320
     - R0
     - 3, 7
   * - ``sg13g2_inv_1``
     - ``spare_03_07_inv_0``
     - 1243.680
     - 2233.980
     - MX
     - 3, 7
   * - ``sg13g2_inv_1``
     - ``spare_03_07_inv_1``
     - 1234.560
     - 2241.540
     - MX
     - 3, 7
   * - ``sg13g2_mux2_1``
     - ``spare_03_07_mux_0``
     - 1246.560
     - 2241.540
     - MX
     - 3, 7
   * - ``sg13g2_nand2_1``
     - ``spare_03_07_nand2_0``
     - 1226.400
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_nand2_1``
     - ``spare_03_07_nand2_1``
     - 1230.240
     - 2233.980
     - MX
     - 3, 7
   * - ``sg13g2_nand2_1``
     - ``spare_03_07_nand2_2``
     - 1233.600
     - 2249.100
     - MX
     - 3, 7
   * - ``sg13g2_nand2_1``
     - ``spare_03_07_nand2_3``
     - 1235.520
     - 2249.100
     - MX
     - 3, 7
   * - ``sg13g2_nor2_1``
     - ``spare_03_07_nor2_0``
     - 1236.000
     - 2241.540
     - MX
     - 3, 7
   * - ``sg13g2_nor2_1``
     - ``spare_03_07_nor2_1``
     - 1237.920
     - 2241.540
     - MX
     - 3, 7
   * - ``sg13g2_tiehi``
     - ``spare_03_07_tiehi_0``
     - 1251.360
     - 2252.880
     - R0
     - 3, 7
   * - ``sg13g2_tielo``
     - ``spare_03_07_tielo_0``
     - 1239.840
     - 2241.540
     - MX
     - 3, 7
   * - ``sg13g2_tielo``
     - ``spare_03_07_tielo_1``
     - 1247.520
     - 2252.880
     - R0
     - 3, 7
   * - ``sg13g2_tielo``
     - ``spare_03_07_tielo_2``
     - 1247.520
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_tielo``
     - ``spare_03_07_tielo_3``
     - 1249.440
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_xor2_1``
     - ``spare_03_07_xor_0``
     - 1251.360
     - 2241.540
     - MX
     - 3, 7
   * - ``sg13g2_buf_4``
     - ``spare_04_03_buf_0``
     - 1507.680
     - 1171.800
     - R0
     - 4, 3
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_03_flop_0``
     - 1513.920
     - 1175.580
     - MX
     - 4, 3
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_03_flop_1``
     - 1482.240
     - 1179.360
     - R0
     - 4, 3
   * - ``sg13g2_inv_1``
     - ``spare_04_03_inv_0``
     - 1493.760
     - 1183.140
     - MX
     - 4, 3
   * - ``sg13g2_inv_1``
     - ``spare_04_03_inv_1``
     - 1496.160
     - 1179.360
     - R0
     - 4, 3
   * - ``sg13g2_mux2_1``
     - ``spare_04_03_mux_0``
     - 1499.040
     - 1171.800
     - R0
     - 4, 3
   * - ``sg13g2_nand2_1``
     - ``spare_04_03_nand2_0``
     - 1480.320
     - 1179.360
     - R0
     - 4, 3
   * - ``sg13g2_nand2_1``
     - ``spare_04_03_nand2_1``
     - 1478.400
     - 1175.580
     - MX
     - 4, 3
   * - ``sg13g2_nand2_1``
     - ``spare_04_03_nand2_2``
     - 1486.080
     - 1160.460
     - MX
     - 4, 3
   * - ``sg13g2_nand2_1``
     - ``spare_04_03_nand2_3``
     - 1488.000
     - 1160.460
     - MX
     - 4, 3
   * - ``sg13g2_nor2_1``
     - ``spare_04_03_nor2_0``
     - 1490.400
     - 1168.020
     - MX
     - 4, 3
   * - ``sg13g2_nor2_1``
     - ``spare_04_03_nor2_1``
     - 1494.240
     - 1171.800
     - R0
     - 4, 3
   * - ``sg13g2_o21ai_1``
     - ``spare_04_03_oai_0``
     - 1496.640
     - 1171.800
     - R0
     - 4, 3
   * - ``sg13g2_tiehi``
     - ``spare_04_03_tiehi_0``
     - 1503.840
     - 1183.140
     - MX
     - 4, 3
   * - ``sg13g2_tielo``
     - ``spare_04_03_tielo_0``
     - 1496.160
     - 1183.140
     - MX
     - 4, 3
   * - ``sg13g2_tielo``
     - ``spare_04_03_tielo_1``
     - 1498.080
     - 1183.140
     - MX
     - 4, 3
   * - ``sg13g2_tielo``
     - ``spare_04_03_tielo_2``
     - 1497.600
     - 1179.360
     - R0
     - 4, 3
   * - ``sg13g2_tielo``
     - ``spare_04_03_tielo_3``
     - 1501.920
     - 1183.140
     - MX
     - 4, 3
   * - ``sg13g2_xor2_1``
     - ``spare_04_03_xor_0``
     - 1503.840
     - 1171.800
     - R0
     - 4, 3
   * - ``sg13g2_a21oi_1``
     - ``spare_04_04_aoi_0``
     - 1495.200
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_buf_4``
     - ``spare_04_04_buf_0``
     - 1506.240
     - 1489.320
     - R0
     - 4, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_04_flop_0``
     - 1510.080
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_04_flop_1``
     - 1480.800
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_inv_1``
     - ``spare_04_04_inv_0``
     - 1492.320
     - 1485.540
     - MX
     - 4, 4
   * - ``sg13g2_inv_1``
     - ``spare_04_04_inv_1``
     - 1493.280
     - 1493.100
     - MX
     - 4, 4
   * - ``sg13g2_mux2_1``
     - ``spare_04_04_mux_0``
     - 1497.600
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_nand2_1``
     - ``spare_04_04_nand2_0``
     - 1475.040
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_nand2_1``
     - ``spare_04_04_nand2_1``
     - 1476.960
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_nand2_1``
     - ``spare_04_04_nand2_2``
     - 1484.640
     - 1504.440
     - R0
     - 4, 4
   * - ``sg13g2_nand2_1``
     - ``spare_04_04_nand2_3``
     - 1478.880
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_nor2_1``
     - ``spare_04_04_nor2_0``
     - 1488.480
     - 1489.320
     - R0
     - 4, 4
   * - ``sg13g2_nor2_1``
     - ``spare_04_04_nor2_1``
     - 1490.400
     - 1489.320
     - R0
     - 4, 4
   * - ``sg13g2_tiehi``
     - ``spare_04_04_tiehi_0``
     - 1502.400
     - 1489.320
     - R0
     - 4, 4
   * - ``sg13g2_tielo``
     - ``spare_04_04_tielo_0``
     - 1495.200
     - 1489.320
     - R0
     - 4, 4
   * - ``sg13g2_tielo``
     - ``spare_04_04_tielo_1``
     - 1494.720
     - 1493.100
     - MX
     - 4, 4
   * - ``sg13g2_tielo``
     - ``spare_04_04_tielo_2``
     - 1496.640
     - 1493.100
     - MX
     - 4, 4
   * - ``sg13g2_tielo``
     - ``spare_04_04_tielo_3``
     - 1498.560
     - 1493.100
     - MX
     - 4, 4
   * - ``sg13g2_xor2_1``
     - ``spare_04_04_xor_0``
     - 1500.480
     - 1493.100
     - MX
     - 4, 4
   * - ``sg13g2_buf_4``
     - ``spare_04_05_buf_0``
     - 1480.320
     - 1742.580
     - MX
     - 4, 5
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_05_flop_0``
     - 1484.160
     - 1746.360
     - R0
     - 4, 5
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_05_flop_1``
     - 1454.880
     - 1750.140
     - MX
     - 4, 5
   * - ``sg13g2_inv_1``
     - ``spare_04_05_inv_0``
     - 1465.440
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_inv_1``
     - ``spare_04_05_inv_1``
     - 1480.320
     - 1738.800
     - R0
     - 4, 5
   * - ``sg13g2_mux2_1``
     - ``spare_04_05_mux_0``
     - 1471.680
     - 1738.800
     - R0
     - 4, 5
   * - ``sg13g2_nand2_1``
     - ``spare_04_05_nand2_0``
     - 1452.960
     - 1742.580
     - MX
     - 4, 5
   * - ``sg13g2_nand2_1``
     - ``spare_04_05_nand2_1``
     - 1456.320
     - 1738.800
     - R0
     - 4, 5
   * - ``sg13g2_nand2_1``
     - ``spare_04_05_nand2_2``
     - 1457.760
     - 1753.920
     - R0
     - 4, 5
   * - ``sg13g2_nand2_1``
     - ``spare_04_05_nand2_3``
     - 1460.160
     - 1738.800
     - R0
     - 4, 5
   * - ``sg13g2_nor2_1``
     - ``spare_04_05_nor2_0``
     - 1462.080
     - 1738.800
     - R0
     - 4, 5
   * - ``sg13g2_nor2_1``
     - ``spare_04_05_nor2_1``
     - 1464.000
     - 1738.800
     - R0
     - 4, 5
   * - ``sg13g2_o21ai_1``
     - ``spare_04_05_oai_0``
     - 1463.040
     - 1746.360
     - R0
     - 4, 5
   * - ``sg13g2_tiehi``
     - ``spare_04_05_tiehi_0``
     - 1476.480
     - 1753.920
     - R0
     - 4, 5
   * - ``sg13g2_tielo``
     - ``spare_04_05_tielo_0``
     - 1468.800
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_tielo``
     - ``spare_04_05_tielo_1``
     - 1470.720
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_tielo``
     - ``spare_04_05_tielo_2``
     - 1472.640
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_tielo``
     - ``spare_04_05_tielo_3``
     - 1474.560
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_xor2_1``
     - ``spare_04_05_xor_0``
     - 1476.480
     - 1738.800
     - R0
     - 4, 5
   * - ``sg13g2_a21oi_1``
     - ``spare_04_06_aoi_0``
     - 1481.280
     - 1992.060
     - MX
     - 4, 6
   * - ``sg13g2_buf_4``
     - ``spare_04_06_buf_0``
     - 1502.400
     - 1995.840
     - R0
     - 4, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_06_flop_0``
     - 1497.120
     - 1992.060
     - MX
     - 4, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_06_flop_1``
     - 1473.600
     - 2003.400
     - R0
     - 4, 6
   * - ``sg13g2_inv_1``
     - ``spare_04_06_inv_0``
     - 1483.200
     - 1984.500
     - MX
     - 4, 6
   * - ``sg13g2_inv_1``
     - ``spare_04_06_inv_1``
     - 1484.640
     - 1984.500
     - MX
     - 4, 6
   * - ``sg13g2_mux2_1``
     - ``spare_04_06_mux_0``
     - 1490.400
     - 1992.060
     - MX
     - 4, 6
   * - ``sg13g2_nand2_1``
     - ``spare_04_06_nand2_0``
     - 1467.360
     - 1995.840
     - R0
     - 4, 6
   * - ``sg13g2_nand2_1``
     - ``spare_04_06_nand2_1``
     - 1475.520
     - 1992.060
     - MX
     - 4, 6
   * - ``sg13g2_nand2_1``
     - ``spare_04_06_nand2_2``
     - 1477.440
     - 1992.060
     - MX
     - 4, 6
   * - ``sg13g2_nand2_1``
     - ``spare_04_06_nand2_3``
     - 1479.360
     - 1992.060
     - MX
     - 4, 6
   * - ``sg13g2_nor2_1``
     - ``spare_04_06_nor2_0``
     - 1476.000
     - 1995.840
     - R0
     - 4, 6
   * - ``sg13g2_nor2_1``
     - ``spare_04_06_nor2_1``
     - 1479.840
     - 1995.840
     - R0
     - 4, 6
   * - ``sg13g2_tiehi``
     - ``spare_04_06_tiehi_0``
     - 1485.600
     - 2010.960
     - R0
     - 4, 6
   * - ``sg13g2_tielo``
     - ``spare_04_06_tielo_0``
     - 1483.680
     - 1995.840
     - R0
     - 4, 6
   * - ``sg13g2_tielo``
     - ``spare_04_06_tielo_1``
     - 1481.760
     - 1995.840
     - R0
     - 4, 6
   * - ``sg13g2_tielo``
     - ``spare_04_06_tielo_2``
     - 1495.200
     - 2010.960
     - R0
     - 4, 6
   * - ``sg13g2_tielo``
     - ``spare_04_06_tielo_3``
     - 1493.280
     - 2010.960
     - R0
     - 4, 6
   * - ``sg13g2_xor2_1``
     - ``spare_04_06_xor_0``
     - 1495.200
     - 2003.400
     - R0
     - 4, 6
   * - ``sg13g2_buf_4``
     - ``spare_04_07_buf_0``
     - 1504.320
     - 2230.200
     - R0
     - 4, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_07_flop_0``
     - 1508.160
     - 2230.200
     - R0
     - 4, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_07_flop_1``
     - 1478.880
     - 2233.980
     - MX
     - 4, 7
   * - ``sg13g2_inv_1``
     - ``spare_04_07_inv_0``
     - 1487.040
     - 2230.200
     - R0
     - 4, 7
   * - ``sg13g2_inv_1``
     - ``spare_04_07_inv_1``
     - 1491.840
     - 2226.420
     - MX
     - 4, 7
   * - ``sg13g2_mux2_1``
     - ``spare_04_07_mux_0``
     - 1495.680
     - 2230.200
     - R0
     - 4, 7
   * - ``sg13g2_nand2_1``
     - ``spare_04_07_nand2_0``
     - 1476.960
     - 2233.980
     - MX
     - 4, 7
   * - ``sg13g2_nand2_1``
     - ``spare_04_07_nand2_1``
     - 1480.800
     - 2222.640
     - R0
     - 4, 7
   * - ``sg13g2_nand2_1``
     - ``spare_04_07_nand2_2``
     - 1482.720
     - 2226.420
     - MX
     - 4, 7
   * - ``sg13g2_nand2_1``
     - ``spare_04_07_nand2_3``
     - 1484.640
     - 2226.420
     - MX
     - 4, 7
   * - ``sg13g2_nor2_1``
     - ``spare_04_07_nor2_0``
     - 1486.560
     - 2226.420
     - MX
     - 4, 7
   * - ``sg13g2_nor2_1``
     - ``spare_04_07_nor2_1``
     - 1488.480
     - 2230.200
     - R0
     - 4, 7
   * - ``sg13g2_o21ai_1``
     - ``spare_04_07_oai_0``
     - 1493.280
     - 2230.200
     - R0
     - 4, 7
   * - ``sg13g2_tiehi``
     - ``spare_04_07_tiehi_0``
     - 1500.480
     - 2237.760
     - R0
     - 4, 7
   * - ``sg13g2_tielo``
     - ``spare_04_07_tielo_0``
     - 1491.360
     - 2230.200
     - R0
     - 4, 7
   * - ``sg13g2_tielo``
     - ``spare_04_07_tielo_1``
     - 1494.720
     - 2237.760
     - R0
     - 4, 7
   * - ``sg13g2_tielo``
     - ``spare_04_07_tielo_2``
     - 1496.640
     - 2237.760
     - R0
     - 4, 7
   * - ``sg13g2_tielo``
     - ``spare_04_07_tielo_3``
     - 1498.560
     - 2237.760
     - R0
     - 4, 7
   * - ``sg13g2_xor2_1``
     - ``spare_04_07_xor_0``
     - 1500.480
     - 2230.200
     - R0
     - 4, 7
   * - ``sg13g2_a21oi_1``
     - ``spare_05_01_aoi_0``
     - 1667.040
     - 725.760
     - R0
     - 5, 1
   * - ``sg13g2_buf_4``
     - ``spare_05_01_buf_0``
     - 1680.960
     - 721.980
     - MX
     - 5, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_01_flop_0``
     - 1681.920
     - 725.760
     - R0
     - 5, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_01_flop_1``
     - 1652.640
     - 733.320
     - R0
     - 5, 1
   * - ``sg13g2_inv_1``
     - ``spare_05_01_inv_0``
     - 1655.520
     - 725.760
     - R0
     - 5, 1
   * - ``sg13g2_inv_1``
     - ``spare_05_01_inv_1``
     - 1661.760
     - 725.760
     - R0
     - 5, 1
   * - ``sg13g2_mux2_1``
     - ``spare_05_01_mux_0``
     - 1669.440
     - 725.760
     - R0
     - 5, 1
   * - ``sg13g2_nand2_1``
     - ``spare_05_01_nand2_0``
     - 1652.640
     - 718.200
     - R0
     - 5, 1
   * - ``sg13g2_nand2_1``
     - ``spare_05_01_nand2_1``
     - 1654.560
     - 718.200
     - R0
     - 5, 1
   * - ``sg13g2_nand2_1``
     - ``spare_05_01_nand2_2``
     - 1653.120
     - 721.980
     - MX
     - 5, 1
   * - ``sg13g2_nand2_1``
     - ``spare_05_01_nand2_3``
     - 1658.400
     - 718.200
     - R0
     - 5, 1
   * - ``sg13g2_nor2_1``
     - ``spare_05_01_nor2_0``
     - 1660.320
     - 718.200
     - R0
     - 5, 1
   * - ``sg13g2_nor2_1``
     - ``spare_05_01_nor2_1``
     - 1662.240
     - 718.200
     - R0
     - 5, 1
   * - ``sg13g2_tiehi``
     - ``spare_05_01_tiehi_0``
     - 1674.240
     - 737.100
     - MX
     - 5, 1
   * - ``sg13g2_tielo``
     - ``spare_05_01_tielo_0``
     - 1663.200
     - 737.100
     - MX
     - 5, 1
   * - ``sg13g2_tielo``
     - ``spare_05_01_tielo_1``
     - 1663.200
     - 725.760
     - R0
     - 5, 1
   * - ``sg13g2_tielo``
     - ``spare_05_01_tielo_2``
     - 1665.120
     - 725.760
     - R0
     - 5, 1
   * - ``sg13g2_tielo``
     - ``spare_05_01_tielo_3``
     - 1678.080
     - 733.320
     - R0
     - 5, 1
   * - ``sg13g2_xor2_1``
     - ``spare_05_01_xor_0``
     - 1674.240
     - 733.320
     - R0
     - 5, 1
   * - ``sg13g2_buf_4``
     - ``spare_05_02_buf_0``
     - 1679.520
     - 997.920
     - R0
     - 5, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_02_flop_0``
     - 1683.360
     - 997.920
     - R0
     - 5, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_02_flop_1``
     - 1654.080
     - 1001.700
     - MX
     - 5, 2
   * - ``sg13g2_inv_1``
     - ``spare_05_02_inv_0``
     - 1665.600
     - 1005.480
     - R0
     - 5, 2
   * - ``sg13g2_inv_1``
     - ``spare_05_02_inv_1``
     - 1669.440
     - 997.920
     - R0
     - 5, 2
   * - ``sg13g2_mux2_1``
     - ``spare_05_02_mux_0``
     - 1670.880
     - 997.920
     - R0
     - 5, 2
   * - ``sg13g2_nand2_1``
     - ``spare_05_02_nand2_0``
     - 1654.080
     - 990.360
     - R0
     - 5, 2
   * - ``sg13g2_nand2_1``
     - ``spare_05_02_nand2_1``
     - 1656.000
     - 990.360
     - R0
     - 5, 2
   * - ``sg13g2_nand2_1``
     - ``spare_05_02_nand2_2``
     - 1655.040
     - 994.140
     - MX
     - 5, 2
   * - ``sg13g2_nand2_1``
     - ``spare_05_02_nand2_3``
     - 1656.960
     - 994.140
     - MX
     - 5, 2
   * - ``sg13g2_nor2_1``
     - ``spare_05_02_nor2_0``
     - 1658.880
     - 994.140
     - MX
     - 5, 2
   * - ``sg13g2_nor2_1``
     - ``spare_05_02_nor2_1``
     - 1660.800
     - 994.140
     - MX
     - 5, 2
   * - ``sg13g2_o21ai_1``
     - ``spare_05_02_oai_0``
     - 1668.480
     - 994.140
     - MX
     - 5, 2
   * - ``sg13g2_tiehi``
     - ``spare_05_02_tiehi_0``
     - 1675.680
     - 1005.480
     - R0
     - 5, 2
   * - ``sg13g2_tielo``
     - ``spare_05_02_tielo_0``
     - 1666.560
     - 994.140
     - MX
     - 5, 2
   * - ``sg13g2_tielo``
     - ``spare_05_02_tielo_1``
     - 1670.880
     - 994.140
     - MX
     - 5, 2
   * - ``sg13g2_tielo``
     - ``spare_05_02_tielo_2``
     - 1669.440
     - 1005.480
     - R0
     - 5, 2
   * - ``sg13g2_tielo``
     - ``spare_05_02_tielo_3``
     - 1671.360
     - 1005.480
     - R0
     - 5, 2
   * - ``sg13g2_xor2_1``
     - ``spare_05_02_xor_0``
     - 1675.680
     - 997.920
     - R0
     - 5, 2
   * - ``sg13g2_a21oi_1``
     - ``spare_05_07_aoi_0``
     - 1747.680
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_buf_4``
     - ``spare_05_07_buf_0``
     - 1758.720
     - 2241.540
     - MX
     - 5, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_07_flop_0``
     - 1764.960
     - 2245.320
     - R0
     - 5, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_07_flop_1``
     - 1733.280
     - 2245.320
     - R0
     - 5, 7
   * - ``sg13g2_inv_1``
     - ``spare_05_07_inv_0``
     - 1743.360
     - 2241.540
     - MX
     - 5, 7
   * - ``sg13g2_inv_1``
     - ``spare_05_07_inv_1``
     - 1748.640
     - 2241.540
     - MX
     - 5, 7
   * - ``sg13g2_mux2_1``
     - ``spare_05_07_mux_0``
     - 1750.080
     - 2241.540
     - MX
     - 5, 7
   * - ``sg13g2_nand2_1``
     - ``spare_05_07_nand2_0``
     - 1733.280
     - 2241.540
     - MX
     - 5, 7
   * - ``sg13g2_nand2_1``
     - ``spare_05_07_nand2_1``
     - 1735.200
     - 2241.540
     - MX
     - 5, 7
   * - ``sg13g2_nand2_1``
     - ``spare_05_07_nand2_2``
     - 1737.120
     - 2241.540
     - MX
     - 5, 7
   * - ``sg13g2_nand2_1``
     - ``spare_05_07_nand2_3``
     - 1739.040
     - 2241.540
     - MX
     - 5, 7
   * - ``sg13g2_nor2_1``
     - ``spare_05_07_nor2_0``
     - 1739.040
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_nor2_1``
     - ``spare_05_07_nor2_1``
     - 1742.880
     - 2233.980
     - MX
     - 5, 7
   * - ``sg13g2_tiehi``
     - ``spare_05_07_tiehi_0``
     - 1755.840
     - 2252.880
     - R0
     - 5, 7
   * - ``sg13g2_tielo``
     - ``spare_05_07_tielo_0``
     - 1750.080
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_tielo``
     - ``spare_05_07_tielo_1``
     - 1752.000
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_tielo``
     - ``spare_05_07_tielo_2``
     - 1753.920
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_tielo``
     - ``spare_05_07_tielo_3``
     - 1753.920
     - 2252.880
     - R0
     - 5, 7
   * - ``sg13g2_xor2_1``
     - ``spare_05_07_xor_0``
     - 1754.880
     - 2241.540
     - MX
     - 5, 7
   * - ``sg13g2_buf_4``
     - ``spare_06_07_buf_0``
     - 2000.640
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_06_07_flop_0``
     - 2006.880
     - 2233.980
     - MX
     - 6, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_06_07_flop_1``
     - 1975.200
     - 2233.980
     - MX
     - 6, 7
   * - ``sg13g2_inv_1``
     - ``spare_06_07_inv_0``
     - 1986.720
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_inv_1``
     - ``spare_06_07_inv_1``
     - 1988.160
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_mux2_1``
     - ``spare_06_07_mux_0``
     - 1992.000
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_nand2_1``
     - ``spare_06_07_nand2_0``
     - 1973.280
     - 2233.980
     - MX
     - 6, 7
   * - ``sg13g2_nand2_1``
     - ``spare_06_07_nand2_1``
     - 1977.120
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_nand2_1``
     - ``spare_06_07_nand2_2``
     - 1979.040
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_nand2_1``
     - ``spare_06_07_nand2_3``
     - 1980.960
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_nor2_1``
     - ``spare_06_07_nor2_0``
     - 1982.880
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_nor2_1``
     - ``spare_06_07_nor2_1``
     - 1984.800
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_o21ai_1``
     - ``spare_06_07_oai_0``
     - 1989.600
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_tiehi``
     - ``spare_06_07_tiehi_0``
     - 2002.080
     - 2237.760
     - R0
     - 6, 7
   * - ``sg13g2_tielo``
     - ``spare_06_07_tielo_0``
     - 1990.560
     - 2241.540
     - MX
     - 6, 7
   * - ``sg13g2_tielo``
     - ``spare_06_07_tielo_1``
     - 1992.480
     - 2241.540
     - MX
     - 6, 7
   * - ``sg13g2_tielo``
     - ``spare_06_07_tielo_2``
     - 1994.400
     - 2241.540
     - MX
     - 6, 7
   * - ``sg13g2_tielo``
     - ``spare_06_07_tielo_3``
     - 2000.160
     - 2237.760
     - R0
     - 6, 7
   * - ``sg13g2_xor2_1``
     - ``spare_06_07_xor_0``
     - 1996.800
     - 2230.200
     - R0
     - 6, 7
