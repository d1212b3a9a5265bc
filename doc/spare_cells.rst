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
     - 483.840
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_buf_4``
     - ``spare_00_00_buf_0``
     - 494.880
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_00_flop_0``
     - 498.720
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_00_flop_1``
     - 469.440
     - 502.740
     - MX
     - 0, 0
   * - ``sg13g2_inv_1``
     - ``spare_00_00_inv_0``
     - 480.960
     - 495.180
     - MX
     - 0, 0
   * - ``sg13g2_inv_1``
     - ``spare_00_00_inv_1``
     - 482.400
     - 495.180
     - MX
     - 0, 0
   * - ``sg13g2_mux2_1``
     - ``spare_00_00_mux_0``
     - 486.240
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_nand2_1``
     - ``spare_00_00_nand2_0``
     - 468.480
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_nand2_1``
     - ``spare_00_00_nand2_1``
     - 470.400
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_nand2_1``
     - ``spare_00_00_nand2_2``
     - 472.320
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_nand2_1``
     - ``spare_00_00_nand2_3``
     - 474.240
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_nor2_1``
     - ``spare_00_00_nor2_0``
     - 476.160
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_nor2_1``
     - ``spare_00_00_nor2_1``
     - 478.080
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_tiehi``
     - ``spare_00_00_tiehi_0``
     - 491.040
     - 506.520
     - R0
     - 0, 0
   * - ``sg13g2_tielo``
     - ``spare_00_00_tielo_0``
     - 480.000
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_tielo``
     - ``spare_00_00_tielo_1``
     - 481.920
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_tielo``
     - ``spare_00_00_tielo_2``
     - 483.840
     - 506.520
     - R0
     - 0, 0
   * - ``sg13g2_tielo``
     - ``spare_00_00_tielo_3``
     - 489.120
     - 506.520
     - R0
     - 0, 0
   * - ``sg13g2_xor2_1``
     - ``spare_00_00_xor_0``
     - 491.040
     - 498.960
     - R0
     - 0, 0
   * - ``sg13g2_buf_4``
     - ``spare_00_01_buf_0``
     - 504.960
     - 737.100
     - MX
     - 0, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_01_flop_0``
     - 508.800
     - 733.320
     - R0
     - 0, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_01_flop_1``
     - 479.520
     - 740.880
     - R0
     - 0, 1
   * - ``sg13g2_inv_1``
     - ``spare_00_01_inv_0``
     - 493.440
     - 740.880
     - R0
     - 0, 1
   * - ``sg13g2_inv_1``
     - ``spare_00_01_inv_1``
     - 492.480
     - 733.320
     - R0
     - 0, 1
   * - ``sg13g2_mux2_1``
     - ``spare_00_01_mux_0``
     - 496.320
     - 737.100
     - MX
     - 0, 1
   * - ``sg13g2_nand2_1``
     - ``spare_00_01_nand2_0``
     - 473.760
     - 737.100
     - MX
     - 0, 1
   * - ``sg13g2_nand2_1``
     - ``spare_00_01_nand2_1``
     - 477.600
     - 740.880
     - R0
     - 0, 1
   * - ``sg13g2_nand2_1``
     - ``spare_00_01_nand2_2``
     - 484.320
     - 729.540
     - MX
     - 0, 1
   * - ``sg13g2_nand2_1``
     - ``spare_00_01_nand2_3``
     - 483.360
     - 733.320
     - R0
     - 0, 1
   * - ``sg13g2_nor2_1``
     - ``spare_00_01_nor2_0``
     - 487.200
     - 729.540
     - MX
     - 0, 1
   * - ``sg13g2_nor2_1``
     - ``spare_00_01_nor2_1``
     - 490.560
     - 733.320
     - R0
     - 0, 1
   * - ``sg13g2_o21ai_1``
     - ``spare_00_01_oai_0``
     - 493.920
     - 737.100
     - MX
     - 0, 1
   * - ``sg13g2_tiehi``
     - ``spare_00_01_tiehi_0``
     - 501.120
     - 744.660
     - MX
     - 0, 1
   * - ``sg13g2_tielo``
     - ``spare_00_01_tielo_0``
     - 490.080
     - 744.660
     - MX
     - 0, 1
   * - ``sg13g2_tielo``
     - ``spare_00_01_tielo_1``
     - 492.000
     - 737.100
     - MX
     - 0, 1
   * - ``sg13g2_tielo``
     - ``spare_00_01_tielo_2``
     - 493.920
     - 744.660
     - MX
     - 0, 1
   * - ``sg13g2_tielo``
     - ``spare_00_01_tielo_3``
     - 499.200
     - 744.660
     - MX
     - 0, 1
   * - ``sg13g2_xor2_1``
     - ``spare_00_01_xor_0``
     - 501.120
     - 737.100
     - MX
     - 0, 1
   * - ``sg13g2_a21oi_1``
     - ``spare_00_02_aoi_0``
     - 535.200
     - 1005.480
     - R0
     - 0, 2
   * - ``sg13g2_buf_4``
     - ``spare_00_02_buf_0``
     - 546.240
     - 1009.260
     - MX
     - 0, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_02_flop_0``
     - 550.080
     - 1009.260
     - MX
     - 0, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_02_flop_1``
     - 520.800
     - 1013.040
     - R0
     - 0, 2
   * - ``sg13g2_inv_1``
     - ``spare_00_02_inv_0``
     - 532.320
     - 1005.480
     - R0
     - 0, 2
   * - ``sg13g2_inv_1``
     - ``spare_00_02_inv_1``
     - 533.760
     - 1005.480
     - R0
     - 0, 2
   * - ``sg13g2_mux2_1``
     - ``spare_00_02_mux_0``
     - 537.600
     - 1009.260
     - MX
     - 0, 2
   * - ``sg13g2_nand2_1``
     - ``spare_00_02_nand2_0``
     - 518.400
     - 1009.260
     - MX
     - 0, 2
   * - ``sg13g2_nand2_1``
     - ``spare_00_02_nand2_1``
     - 520.320
     - 1009.260
     - MX
     - 0, 2
   * - ``sg13g2_nand2_1``
     - ``spare_00_02_nand2_2``
     - 522.240
     - 1009.260
     - MX
     - 0, 2
   * - ``sg13g2_nand2_1``
     - ``spare_00_02_nand2_3``
     - 524.160
     - 1009.260
     - MX
     - 0, 2
   * - ``sg13g2_nor2_1``
     - ``spare_00_02_nor2_0``
     - 526.080
     - 1009.260
     - MX
     - 0, 2
   * - ``sg13g2_nor2_1``
     - ``spare_00_02_nor2_1``
     - 528.000
     - 1009.260
     - MX
     - 0, 2
   * - ``sg13g2_tiehi``
     - ``spare_00_02_tiehi_0``
     - 542.400
     - 1016.820
     - MX
     - 0, 2
   * - ``sg13g2_tielo``
     - ``spare_00_02_tielo_0``
     - 534.720
     - 1016.820
     - MX
     - 0, 2
   * - ``sg13g2_tielo``
     - ``spare_00_02_tielo_1``
     - 536.640
     - 1016.820
     - MX
     - 0, 2
   * - ``sg13g2_tielo``
     - ``spare_00_02_tielo_2``
     - 538.560
     - 1016.820
     - MX
     - 0, 2
   * - ``sg13g2_tielo``
     - ``spare_00_02_tielo_3``
     - 540.480
     - 1016.820
     - MX
     - 0, 2
   * - ``sg13g2_xor2_1``
     - ``spare_00_02_xor_0``
     - 542.400
     - 1009.260
     - MX
     - 0, 2
   * - ``sg13g2_a21oi_1``
     - ``spare_00_06_aoi_0``
     - 492.960
     - 1999.620
     - MX
     - 0, 6
   * - ``sg13g2_buf_4``
     - ``spare_00_06_buf_0``
     - 500.160
     - 2003.400
     - R0
     - 0, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_06_flop_0``
     - 507.360
     - 1999.620
     - MX
     - 0, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_06_flop_1``
     - 478.080
     - 2010.960
     - R0
     - 0, 6
   * - ``sg13g2_inv_1``
     - ``spare_00_06_inv_0``
     - 495.360
     - 1999.620
     - MX
     - 0, 6
   * - ``sg13g2_inv_1``
     - ``spare_00_06_inv_1``
     - 493.440
     - 2003.400
     - R0
     - 0, 6
   * - ``sg13g2_mux2_1``
     - ``spare_00_06_mux_0``
     - 494.880
     - 2003.400
     - R0
     - 0, 6
   * - ``sg13g2_nand2_1``
     - ``spare_00_06_nand2_0``
     - 475.200
     - 1999.620
     - MX
     - 0, 6
   * - ``sg13g2_nand2_1``
     - ``spare_00_06_nand2_1``
     - 477.120
     - 1999.620
     - MX
     - 0, 6
   * - ``sg13g2_nand2_1``
     - ``spare_00_06_nand2_2``
     - 479.040
     - 1999.620
     - MX
     - 0, 6
   * - ``sg13g2_nand2_1``
     - ``spare_00_06_nand2_3``
     - 480.960
     - 1999.620
     - MX
     - 0, 6
   * - ``sg13g2_nor2_1``
     - ``spare_00_06_nor2_0``
     - 482.880
     - 1999.620
     - MX
     - 0, 6
   * - ``sg13g2_nor2_1``
     - ``spare_00_06_nor2_1``
     - 484.800
     - 1999.620
     - MX
     - 0, 6
   * - ``sg13g2_tiehi``
     - ``spare_00_06_tiehi_0``
     - 499.680
     - 2010.960
     - R0
     - 0, 6
   * - ``sg13g2_tielo``
     - ``spare_00_06_tielo_0``
     - 492.000
     - 2018.520
     - R0
     - 0, 6
   * - ``sg13g2_tielo``
     - ``spare_00_06_tielo_1``
     - 493.920
     - 2018.520
     - R0
     - 0, 6
   * - ``sg13g2_tielo``
     - ``spare_00_06_tielo_2``
     - 495.840
     - 2018.520
     - R0
     - 0, 6
   * - ``sg13g2_tielo``
     - ``spare_00_06_tielo_3``
     - 506.880
     - 2010.960
     - R0
     - 0, 6
   * - ``sg13g2_xor2_1``
     - ``spare_00_06_xor_0``
     - 499.680
     - 1999.620
     - MX
     - 0, 6
   * - ``sg13g2_buf_4``
     - ``spare_00_07_buf_0``
     - 502.080
     - 2241.540
     - MX
     - 0, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_07_flop_0``
     - 505.920
     - 2237.760
     - R0
     - 0, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_00_07_flop_1``
     - 476.640
     - 2249.100
     - MX
     - 0, 7
   * - ``sg13g2_inv_1``
     - ``spare_00_07_inv_0``
     - 487.680
     - 2256.660
     - MX
     - 0, 7
   * - ``sg13g2_inv_1``
     - ``spare_00_07_inv_1``
     - 488.640
     - 2237.760
     - R0
     - 0, 7
   * - ``sg13g2_mux2_1``
     - ``spare_00_07_mux_0``
     - 490.560
     - 2249.100
     - MX
     - 0, 7
   * - ``sg13g2_nand2_1``
     - ``spare_00_07_nand2_0``
     - 476.640
     - 2241.540
     - MX
     - 0, 7
   * - ``sg13g2_nand2_1``
     - ``spare_00_07_nand2_1``
     - 474.720
     - 2241.540
     - MX
     - 0, 7
   * - ``sg13g2_nand2_1``
     - ``spare_00_07_nand2_2``
     - 479.040
     - 2241.540
     - MX
     - 0, 7
   * - ``sg13g2_nand2_1``
     - ``spare_00_07_nand2_3``
     - 477.120
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_nor2_1``
     - ``spare_00_07_nor2_0``
     - 479.040
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_nor2_1``
     - ``spare_00_07_nor2_1``
     - 480.960
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_o21ai_1``
     - ``spare_00_07_oai_0``
     - 489.120
     - 2245.320
     - R0
     - 0, 7
   * - ``sg13g2_tiehi``
     - ``spare_00_07_tiehi_0``
     - 494.880
     - 2252.880
     - R0
     - 0, 7
   * - ``sg13g2_tielo``
     - ``spare_00_07_tielo_0``
     - 487.200
     - 2252.880
     - R0
     - 0, 7
   * - ``sg13g2_tielo``
     - ``spare_00_07_tielo_1``
     - 489.120
     - 2252.880
     - R0
     - 0, 7
   * - ``sg13g2_tielo``
     - ``spare_00_07_tielo_2``
     - 491.040
     - 2252.880
     - R0
     - 0, 7
   * - ``sg13g2_tielo``
     - ``spare_00_07_tielo_3``
     - 492.960
     - 2252.880
     - R0
     - 0, 7
   * - ``sg13g2_xor2_1``
     - ``spare_00_07_xor_0``
     - 498.240
     - 2237.760
     - R0
     - 0, 7
   * - ``sg13g2_buf_4``
     - ``spare_01_00_buf_0``
     - 724.800
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_00_flop_0``
     - 728.640
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_00_flop_1``
     - 699.360
     - 506.520
     - R0
     - 1, 0
   * - ``sg13g2_inv_1``
     - ``spare_01_00_inv_0``
     - 710.880
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_inv_1``
     - ``spare_01_00_inv_1``
     - 712.320
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_mux2_1``
     - ``spare_01_00_mux_0``
     - 716.160
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_nand2_1``
     - ``spare_01_00_nand2_0``
     - 696.000
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_nand2_1``
     - ``spare_01_00_nand2_1``
     - 700.320
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_nand2_1``
     - ``spare_01_00_nand2_2``
     - 702.240
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_nand2_1``
     - ``spare_01_00_nand2_3``
     - 704.160
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_nor2_1``
     - ``spare_01_00_nor2_0``
     - 706.080
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_nor2_1``
     - ``spare_01_00_nor2_1``
     - 708.000
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_o21ai_1``
     - ``spare_01_00_oai_0``
     - 713.760
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_tiehi``
     - ``spare_01_00_tiehi_0``
     - 720.960
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_tielo``
     - ``spare_01_00_tielo_0``
     - 709.920
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_tielo``
     - ``spare_01_00_tielo_1``
     - 711.840
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_tielo``
     - ``spare_01_00_tielo_2``
     - 717.120
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_tielo``
     - ``spare_01_00_tielo_3``
     - 719.040
     - 498.960
     - R0
     - 1, 0
   * - ``sg13g2_xor2_1``
     - ``spare_01_00_xor_0``
     - 720.960
     - 502.740
     - MX
     - 1, 0
   * - ``sg13g2_a21oi_1``
     - ``spare_01_01_aoi_0``
     - 772.800
     - 740.880
     - R0
     - 1, 1
   * - ``sg13g2_buf_4``
     - ``spare_01_01_buf_0``
     - 780.960
     - 744.660
     - MX
     - 1, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_01_flop_0``
     - 792.000
     - 740.880
     - R0
     - 1, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_01_flop_1``
     - 759.840
     - 744.660
     - MX
     - 1, 1
   * - ``sg13g2_inv_1``
     - ``spare_01_01_inv_0``
     - 770.880
     - 733.320
     - R0
     - 1, 1
   * - ``sg13g2_inv_1``
     - ``spare_01_01_inv_1``
     - 773.760
     - 744.660
     - MX
     - 1, 1
   * - ``sg13g2_mux2_1``
     - ``spare_01_01_mux_0``
     - 776.640
     - 737.100
     - MX
     - 1, 1
   * - ``sg13g2_nand2_1``
     - ``spare_01_01_nand2_0``
     - 755.040
     - 737.100
     - MX
     - 1, 1
   * - ``sg13g2_nand2_1``
     - ``spare_01_01_nand2_1``
     - 756.960
     - 737.100
     - MX
     - 1, 1
   * - ``sg13g2_nand2_1``
     - ``spare_01_01_nand2_2``
     - 760.320
     - 737.100
     - MX
     - 1, 1
   * - ``sg13g2_nand2_1``
     - ``spare_01_01_nand2_3``
     - 762.240
     - 737.100
     - MX
     - 1, 1
   * - ``sg13g2_nor2_1``
     - ``spare_01_01_nor2_0``
     - 767.520
     - 733.320
     - R0
     - 1, 1
   * - ``sg13g2_nor2_1``
     - ``spare_01_01_nor2_1``
     - 770.880
     - 737.100
     - MX
     - 1, 1
   * - ``sg13g2_tiehi``
     - ``spare_01_01_tiehi_0``
     - 775.200
     - 744.660
     - MX
     - 1, 1
   * - ``sg13g2_tielo``
     - ``spare_01_01_tielo_0``
     - 773.760
     - 737.100
     - MX
     - 1, 1
   * - ``sg13g2_tielo``
     - ``spare_01_01_tielo_1``
     - 771.360
     - 748.440
     - R0
     - 1, 1
   * - ``sg13g2_tielo``
     - ``spare_01_01_tielo_2``
     - 773.280
     - 748.440
     - R0
     - 1, 1
   * - ``sg13g2_tielo``
     - ``spare_01_01_tielo_3``
     - 780.480
     - 752.220
     - MX
     - 1, 1
   * - ``sg13g2_xor2_1``
     - ``spare_01_01_xor_0``
     - 777.120
     - 744.660
     - MX
     - 1, 1
   * - ``sg13g2_buf_4``
     - ``spare_01_02_buf_0``
     - 756.000
     - 994.140
     - MX
     - 1, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_02_flop_0``
     - 759.840
     - 994.140
     - MX
     - 1, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_02_flop_1``
     - 730.560
     - 997.920
     - R0
     - 1, 2
   * - ``sg13g2_inv_1``
     - ``spare_01_02_inv_0``
     - 739.680
     - 986.580
     - MX
     - 1, 2
   * - ``sg13g2_inv_1``
     - ``spare_01_02_inv_1``
     - 740.160
     - 1001.700
     - MX
     - 1, 2
   * - ``sg13g2_mux2_1``
     - ``spare_01_02_mux_0``
     - 747.360
     - 994.140
     - MX
     - 1, 2
   * - ``sg13g2_nand2_1``
     - ``spare_01_02_nand2_0``
     - 727.200
     - 990.360
     - R0
     - 1, 2
   * - ``sg13g2_nand2_1``
     - ``spare_01_02_nand2_1``
     - 729.120
     - 990.360
     - R0
     - 1, 2
   * - ``sg13g2_nand2_1``
     - ``spare_01_02_nand2_2``
     - 731.040
     - 990.360
     - R0
     - 1, 2
   * - ``sg13g2_nand2_1``
     - ``spare_01_02_nand2_3``
     - 732.960
     - 990.360
     - R0
     - 1, 2
   * - ``sg13g2_nor2_1``
     - ``spare_01_02_nor2_0``
     - 734.880
     - 990.360
     - R0
     - 1, 2
   * - ``sg13g2_nor2_1``
     - ``spare_01_02_nor2_1``
     - 736.800
     - 990.360
     - R0
     - 1, 2
   * - ``sg13g2_o21ai_1``
     - ``spare_01_02_oai_0``
     - 746.400
     - 990.360
     - R0
     - 1, 2
   * - ``sg13g2_tiehi``
     - ``spare_01_02_tiehi_0``
     - 750.720
     - 1001.700
     - MX
     - 1, 2
   * - ``sg13g2_tielo``
     - ``spare_01_02_tielo_0``
     - 741.600
     - 1001.700
     - MX
     - 1, 2
   * - ``sg13g2_tielo``
     - ``spare_01_02_tielo_1``
     - 743.520
     - 1001.700
     - MX
     - 1, 2
   * - ``sg13g2_tielo``
     - ``spare_01_02_tielo_2``
     - 745.440
     - 994.140
     - MX
     - 1, 2
   * - ``sg13g2_tielo``
     - ``spare_01_02_tielo_3``
     - 748.800
     - 1001.700
     - MX
     - 1, 2
   * - ``sg13g2_xor2_1``
     - ``spare_01_02_xor_0``
     - 752.160
     - 994.140
     - MX
     - 1, 2
   * - ``sg13g2_buf_4``
     - ``spare_01_06_buf_0``
     - 760.320
     - 1984.500
     - MX
     - 1, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_06_flop_0``
     - 766.560
     - 1988.280
     - R0
     - 1, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_06_flop_1``
     - 734.880
     - 1988.280
     - R0
     - 1, 6
   * - ``sg13g2_inv_1``
     - ``spare_01_06_inv_0``
     - 746.400
     - 1980.720
     - R0
     - 1, 6
   * - ``sg13g2_inv_1``
     - ``spare_01_06_inv_1``
     - 747.840
     - 1980.720
     - R0
     - 1, 6
   * - ``sg13g2_mux2_1``
     - ``spare_01_06_mux_0``
     - 751.680
     - 1984.500
     - MX
     - 1, 6
   * - ``sg13g2_nand2_1``
     - ``spare_01_06_nand2_0``
     - 732.960
     - 1988.280
     - R0
     - 1, 6
   * - ``sg13g2_nand2_1``
     - ``spare_01_06_nand2_1``
     - 732.960
     - 1980.720
     - R0
     - 1, 6
   * - ``sg13g2_nand2_1``
     - ``spare_01_06_nand2_2``
     - 732.960
     - 1984.500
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
     - 742.560
     - 1980.720
     - R0
     - 1, 6
   * - ``sg13g2_nor2_1``
     - ``spare_01_06_nor2_1``
     - 744.480
     - 1980.720
     - R0
     - 1, 6
   * - ``sg13g2_o21ai_1``
     - ``spare_01_06_oai_0``
     - 749.280
     - 1980.720
     - R0
     - 1, 6
   * - ``sg13g2_tiehi``
     - ``spare_01_06_tiehi_0``
     - 756.480
     - 1995.840
     - R0
     - 1, 6
   * - ``sg13g2_tielo``
     - ``spare_01_06_tielo_0``
     - 745.920
     - 1984.500
     - MX
     - 1, 6
   * - ``sg13g2_tielo``
     - ``spare_01_06_tielo_1``
     - 747.360
     - 1992.060
     - MX
     - 1, 6
   * - ``sg13g2_tielo``
     - ``spare_01_06_tielo_2``
     - 749.280
     - 1992.060
     - MX
     - 1, 6
   * - ``sg13g2_tielo``
     - ``spare_01_06_tielo_3``
     - 751.200
     - 1992.060
     - MX
     - 1, 6
   * - ``sg13g2_xor2_1``
     - ``spare_01_06_xor_0``
     - 756.480
     - 1984.500
     - MX
     - 1, 6
   * - ``sg13g2_a21oi_1``
     - ``spare_01_07_aoi_0``
     - 747.840
     - 2260.440
     - R0
     - 1, 7
   * - ``sg13g2_buf_4``
     - ``spare_01_07_buf_0``
     - 751.200
     - 2249.100
     - MX
     - 1, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_07_flop_0``
     - 755.040
     - 2241.540
     - MX
     - 1, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_01_07_flop_1``
     - 725.760
     - 2256.660
     - MX
     - 1, 7
   * - ``sg13g2_inv_1``
     - ``spare_01_07_inv_0``
     - 749.760
     - 2249.100
     - MX
     - 1, 7
   * - ``sg13g2_inv_1``
     - ``spare_01_07_inv_1``
     - 731.520
     - 2249.100
     - MX
     - 1, 7
   * - ``sg13g2_mux2_1``
     - ``spare_01_07_mux_0``
     - 742.560
     - 2245.320
     - R0
     - 1, 7
   * - ``sg13g2_nand2_1``
     - ``spare_01_07_nand2_0``
     - 722.880
     - 2233.980
     - MX
     - 1, 7
   * - ``sg13g2_nand2_1``
     - ``spare_01_07_nand2_1``
     - 724.800
     - 2237.760
     - R0
     - 1, 7
   * - ``sg13g2_nand2_1``
     - ``spare_01_07_nand2_2``
     - 729.600
     - 2233.980
     - MX
     - 1, 7
   * - ``sg13g2_nand2_1``
     - ``spare_01_07_nand2_3``
     - 710.880
     - 2245.320
     - R0
     - 1, 7
   * - ``sg13g2_nor2_1``
     - ``spare_01_07_nor2_0``
     - 726.720
     - 2233.980
     - MX
     - 1, 7
   * - ``sg13g2_nor2_1``
     - ``spare_01_07_nor2_1``
     - 735.840
     - 2233.980
     - MX
     - 1, 7
   * - ``sg13g2_tiehi``
     - ``spare_01_07_tiehi_0``
     - 747.360
     - 2264.220
     - MX
     - 1, 7
   * - ``sg13g2_tielo``
     - ``spare_01_07_tielo_0``
     - 738.720
     - 2252.880
     - R0
     - 1, 7
   * - ``sg13g2_tielo``
     - ``spare_01_07_tielo_1``
     - 755.040
     - 2260.440
     - R0
     - 1, 7
   * - ``sg13g2_tielo``
     - ``spare_01_07_tielo_2``
     - 745.440
     - 2241.540
     - MX
     - 1, 7
   * - ``sg13g2_tielo``
     - ``spare_01_07_tielo_3``
     - 753.120
     - 2260.440
     - R0
     - 1, 7
   * - ``sg13g2_xor2_1``
     - ``spare_01_07_xor_0``
     - 747.360
     - 2241.540
     - MX
     - 1, 7
   * - ``sg13g2_a21oi_1``
     - ``spare_02_04_aoi_0``
     - 1052.160
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_buf_4``
     - ``spare_02_04_buf_0``
     - 1061.760
     - 1493.100
     - MX
     - 2, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_04_flop_0``
     - 1076.640
     - 1485.540
     - MX
     - 2, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_04_flop_1``
     - 1038.240
     - 1493.100
     - MX
     - 2, 4
   * - ``sg13g2_inv_1``
     - ``spare_02_04_inv_0``
     - 1049.760
     - 1485.540
     - MX
     - 2, 4
   * - ``sg13g2_inv_1``
     - ``spare_02_04_inv_1``
     - 1051.200
     - 1485.540
     - MX
     - 2, 4
   * - ``sg13g2_mux2_1``
     - ``spare_02_04_mux_0``
     - 1055.040
     - 1485.540
     - MX
     - 2, 4
   * - ``sg13g2_nand2_1``
     - ``spare_02_04_nand2_0``
     - 1038.240
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_nand2_1``
     - ``spare_02_04_nand2_1``
     - 1040.160
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_nand2_1``
     - ``spare_02_04_nand2_2``
     - 1042.080
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_nand2_1``
     - ``spare_02_04_nand2_3``
     - 1044.000
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_nor2_1``
     - ``spare_02_04_nor2_0``
     - 1045.920
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_nor2_1``
     - ``spare_02_04_nor2_1``
     - 1047.840
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_tiehi``
     - ``spare_02_04_tiehi_0``
     - 1056.000
     - 1493.100
     - MX
     - 2, 4
   * - ``sg13g2_tielo``
     - ``spare_02_04_tielo_0``
     - 1050.240
     - 1489.320
     - R0
     - 2, 4
   * - ``sg13g2_tielo``
     - ``spare_02_04_tielo_1``
     - 1051.680
     - 1496.880
     - R0
     - 2, 4
   * - ``sg13g2_tielo``
     - ``spare_02_04_tielo_2``
     - 1052.160
     - 1493.100
     - MX
     - 2, 4
   * - ``sg13g2_tielo``
     - ``spare_02_04_tielo_3``
     - 1054.080
     - 1493.100
     - MX
     - 2, 4
   * - ``sg13g2_xor2_1``
     - ``spare_02_04_xor_0``
     - 1057.920
     - 1493.100
     - MX
     - 2, 4
   * - ``sg13g2_a21oi_1``
     - ``spare_02_06_aoi_0``
     - 990.240
     - 1995.840
     - R0
     - 2, 6
   * - ``sg13g2_buf_4``
     - ``spare_02_06_buf_0``
     - 1001.280
     - 1995.840
     - R0
     - 2, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_06_flop_0``
     - 1005.120
     - 1995.840
     - R0
     - 2, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_06_flop_1``
     - 975.840
     - 1995.840
     - R0
     - 2, 6
   * - ``sg13g2_inv_1``
     - ``spare_02_06_inv_0``
     - 984.960
     - 1984.500
     - MX
     - 2, 6
   * - ``sg13g2_inv_1``
     - ``spare_02_06_inv_1``
     - 986.400
     - 1984.500
     - MX
     - 2, 6
   * - ``sg13g2_mux2_1``
     - ``spare_02_06_mux_0``
     - 992.640
     - 1995.840
     - R0
     - 2, 6
   * - ``sg13g2_nand2_1``
     - ``spare_02_06_nand2_0``
     - 972.000
     - 1999.620
     - MX
     - 2, 6
   * - ``sg13g2_nand2_1``
     - ``spare_02_06_nand2_1``
     - 970.080
     - 1995.840
     - R0
     - 2, 6
   * - ``sg13g2_nand2_1``
     - ``spare_02_06_nand2_2``
     - 972.000
     - 1995.840
     - R0
     - 2, 6
   * - ``sg13g2_nand2_1``
     - ``spare_02_06_nand2_3``
     - 980.640
     - 1988.280
     - R0
     - 2, 6
   * - ``sg13g2_nor2_1``
     - ``spare_02_06_nor2_0``
     - 983.040
     - 2010.960
     - R0
     - 2, 6
   * - ``sg13g2_nor2_1``
     - ``spare_02_06_nor2_1``
     - 987.840
     - 1984.500
     - MX
     - 2, 6
   * - ``sg13g2_tiehi``
     - ``spare_02_06_tiehi_0``
     - 996.480
     - 2003.400
     - R0
     - 2, 6
   * - ``sg13g2_tielo``
     - ``spare_02_06_tielo_0``
     - 986.880
     - 2003.400
     - R0
     - 2, 6
   * - ``sg13g2_tielo``
     - ``spare_02_06_tielo_1``
     - 990.720
     - 2003.400
     - R0
     - 2, 6
   * - ``sg13g2_tielo``
     - ``spare_02_06_tielo_2``
     - 992.640
     - 2003.400
     - R0
     - 2, 6
   * - ``sg13g2_tielo``
     - ``spare_02_06_tielo_3``
     - 994.560
     - 2003.400
     - R0
     - 2, 6
   * - ``sg13g2_xor2_1``
     - ``spare_02_06_xor_0``
     - 997.440
     - 1995.840
     - R0
     - 2, 6
   * - ``sg13g2_buf_4``
     - ``spare_02_07_buf_0``
     - 1009.440
     - 2237.760
     - R0
     - 2, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_07_flop_0``
     - 1013.280
     - 2237.760
     - R0
     - 2, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_02_07_flop_1``
     - 984.960
     - 2241.540
     - MX
     - 2, 7
   * - ``sg13g2_inv_1``
     - ``spare_02_07_inv_0``
     - 992.640
     - 2230.200
     - R0
     - 2, 7
   * - ``sg13g2_inv_1``
     - ``spare_02_07_inv_1``
     - 998.400
     - 2230.200
     - R0
     - 2, 7
   * - ``sg13g2_mux2_1``
     - ``spare_02_07_mux_0``
     - 1000.800
     - 2233.980
     - MX
     - 2, 7
   * - ``sg13g2_nand2_1``
     - ``spare_02_07_nand2_0``
     - 978.240
     - 2241.540
     - MX
     - 2, 7
   * - ``sg13g2_nand2_1``
     - ``spare_02_07_nand2_1``
     - 982.560
     - 2245.320
     - R0
     - 2, 7
   * - ``sg13g2_nand2_1``
     - ``spare_02_07_nand2_2``
     - 987.840
     - 2245.320
     - R0
     - 2, 7
   * - ``sg13g2_nand2_1``
     - ``spare_02_07_nand2_3``
     - 979.200
     - 2233.980
     - MX
     - 2, 7
   * - ``sg13g2_nor2_1``
     - ``spare_02_07_nor2_0``
     - 984.480
     - 2245.320
     - R0
     - 2, 7
   * - ``sg13g2_nor2_1``
     - ``spare_02_07_nor2_1``
     - 983.040
     - 2241.540
     - MX
     - 2, 7
   * - ``sg13g2_o21ai_1``
     - ``spare_02_07_oai_0``
     - 998.400
     - 2233.980
     - MX
     - 2, 7
   * - ``sg13g2_tiehi``
     - ``spare_02_07_tiehi_0``
     - 1004.160
     - 2245.320
     - R0
     - 2, 7
   * - ``sg13g2_tielo``
     - ``spare_02_07_tielo_0``
     - 997.920
     - 2249.100
     - MX
     - 2, 7
   * - ``sg13g2_tielo``
     - ``spare_02_07_tielo_1``
     - 998.400
     - 2245.320
     - R0
     - 2, 7
   * - ``sg13g2_tielo``
     - ``spare_02_07_tielo_2``
     - 1000.320
     - 2245.320
     - R0
     - 2, 7
   * - ``sg13g2_tielo``
     - ``spare_02_07_tielo_3``
     - 1002.240
     - 2245.320
     - R0
     - 2, 7
   * - ``sg13g2_xor2_1``
     - ``spare_02_07_xor_0``
     - 1005.600
     - 2237.760
     - R0
     - 2, 7
   * - ``sg13g2_a21oi_1``
     - ``spare_03_03_aoi_0``
     - 1232.160
     - 1239.840
     - R0
     - 3, 3
   * - ``sg13g2_buf_4``
     - ``spare_03_03_buf_0``
     - 1247.040
     - 1236.060
     - MX
     - 3, 3
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_03_flop_0``
     - 1248.480
     - 1239.840
     - R0
     - 3, 3
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_03_flop_1``
     - 1224.000
     - 1243.620
     - MX
     - 3, 3
   * - ``sg13g2_inv_1``
     - ``spare_03_03_inv_0``
     - 1233.120
     - 1247.400
     - R0
     - 3, 3
   * - ``sg13g2_inv_1``
     - ``spare_03_03_inv_1``
     - 1238.880
     - 1232.280
     - R0
     - 3, 3
   * - ``sg13g2_mux2_1``
     - ``spare_03_03_mux_0``
     - 1240.800
     - 1236.060
     - MX
     - 3, 3
   * - ``sg13g2_nand2_1``
     - ``spare_03_03_nand2_0``
     - 1220.160
     - 1243.620
     - MX
     - 3, 3
   * - ``sg13g2_nand2_1``
     - ``spare_03_03_nand2_1``
     - 1222.080
     - 1228.500
     - MX
     - 3, 3
   * - ``sg13g2_nand2_1``
     - ``spare_03_03_nand2_2``
     - 1227.360
     - 1228.500
     - MX
     - 3, 3
   * - ``sg13g2_nand2_1``
     - ``spare_03_03_nand2_3``
     - 1229.280
     - 1228.500
     - MX
     - 3, 3
   * - ``sg13g2_nor2_1``
     - ``spare_03_03_nor2_0``
     - 1230.720
     - 1236.060
     - MX
     - 3, 3
   * - ``sg13g2_nor2_1``
     - ``spare_03_03_nor2_1``
     - 1228.320
     - 1239.840
     - R0
     - 3, 3
   * - ``sg13g2_tiehi``
     - ``spare_03_03_tiehi_0``
     - 1246.560
     - 1239.840
     - R0
     - 3, 3
   * - ``sg13g2_tielo``
     - ``spare_03_03_tielo_0``
     - 1235.040
     - 1247.400
     - R0
     - 3, 3
   * - ``sg13g2_tielo``
     - ``spare_03_03_tielo_1``
     - 1232.640
     - 1236.060
     - MX
     - 3, 3
   * - ``sg13g2_tielo``
     - ``spare_03_03_tielo_2``
     - 1236.960
     - 1247.400
     - R0
     - 3, 3
   * - ``sg13g2_tielo``
     - ``spare_03_03_tielo_3``
     - 1241.280
     - 1228.500
     - MX
     - 3, 3
   * - ``sg13g2_xor2_1``
     - ``spare_03_03_xor_0``
     - 1236.960
     - 1236.060
     - MX
     - 3, 3
   * - ``sg13g2_buf_4``
     - ``spare_03_04_buf_0``
     - 1249.920
     - 1500.660
     - MX
     - 3, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_04_flop_0``
     - 1253.760
     - 1500.660
     - MX
     - 3, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_04_flop_1``
     - 1224.480
     - 1504.440
     - R0
     - 3, 4
   * - ``sg13g2_inv_1``
     - ``spare_03_04_inv_0``
     - 1236.000
     - 1493.100
     - MX
     - 3, 4
   * - ``sg13g2_inv_1``
     - ``spare_03_04_inv_1``
     - 1238.400
     - 1504.440
     - R0
     - 3, 4
   * - ``sg13g2_mux2_1``
     - ``spare_03_04_mux_0``
     - 1241.280
     - 1500.660
     - MX
     - 3, 4
   * - ``sg13g2_nand2_1``
     - ``spare_03_04_nand2_0``
     - 1222.560
     - 1504.440
     - R0
     - 3, 4
   * - ``sg13g2_nand2_1``
     - ``spare_03_04_nand2_1``
     - 1216.800
     - 1504.440
     - R0
     - 3, 4
   * - ``sg13g2_nand2_1``
     - ``spare_03_04_nand2_2``
     - 1222.560
     - 1500.660
     - MX
     - 3, 4
   * - ``sg13g2_nand2_1``
     - ``spare_03_04_nand2_3``
     - 1230.240
     - 1508.220
     - MX
     - 3, 4
   * - ``sg13g2_nor2_1``
     - ``spare_03_04_nor2_0``
     - 1232.160
     - 1493.100
     - MX
     - 3, 4
   * - ``sg13g2_nor2_1``
     - ``spare_03_04_nor2_1``
     - 1234.080
     - 1496.880
     - R0
     - 3, 4
   * - ``sg13g2_o21ai_1``
     - ``spare_03_04_oai_0``
     - 1238.880
     - 1496.880
     - R0
     - 3, 4
   * - ``sg13g2_tiehi``
     - ``spare_03_04_tiehi_0``
     - 1246.080
     - 1512.000
     - R0
     - 3, 4
   * - ``sg13g2_tielo``
     - ``spare_03_04_tielo_0``
     - 1235.040
     - 1508.220
     - MX
     - 3, 4
   * - ``sg13g2_tielo``
     - ``spare_03_04_tielo_1``
     - 1236.960
     - 1508.220
     - MX
     - 3, 4
   * - ``sg13g2_tielo``
     - ``spare_03_04_tielo_2``
     - 1242.240
     - 1496.880
     - R0
     - 3, 4
   * - ``sg13g2_tielo``
     - ``spare_03_04_tielo_3``
     - 1244.160
     - 1496.880
     - R0
     - 3, 4
   * - ``sg13g2_xor2_1``
     - ``spare_03_04_xor_0``
     - 1246.080
     - 1500.660
     - MX
     - 3, 4
   * - ``sg13g2_a21oi_1``
     - ``spare_03_05_aoi_0``
     - 1235.520
     - 1746.360
     - R0
     - 3, 5
   * - ``sg13g2_buf_4``
     - ``spare_03_05_buf_0``
     - 1247.520
     - 1746.360
     - R0
     - 3, 5
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_05_flop_0``
     - 1251.360
     - 1746.360
     - R0
     - 3, 5
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_05_flop_1``
     - 1223.040
     - 1750.140
     - MX
     - 3, 5
   * - ``sg13g2_inv_1``
     - ``spare_03_05_inv_0``
     - 1233.600
     - 1753.920
     - R0
     - 3, 5
   * - ``sg13g2_inv_1``
     - ``spare_03_05_inv_1``
     - 1244.160
     - 1746.360
     - R0
     - 3, 5
   * - ``sg13g2_mux2_1``
     - ``spare_03_05_mux_0``
     - 1239.840
     - 1742.580
     - MX
     - 3, 5
   * - ``sg13g2_nand2_1``
     - ``spare_03_05_nand2_0``
     - 1219.680
     - 1746.360
     - R0
     - 3, 5
   * - ``sg13g2_nand2_1``
     - ``spare_03_05_nand2_1``
     - 1221.600
     - 1746.360
     - R0
     - 3, 5
   * - ``sg13g2_nand2_1``
     - ``spare_03_05_nand2_2``
     - 1223.520
     - 1746.360
     - R0
     - 3, 5
   * - ``sg13g2_nand2_1``
     - ``spare_03_05_nand2_3``
     - 1225.920
     - 1742.580
     - MX
     - 3, 5
   * - ``sg13g2_nor2_1``
     - ``spare_03_05_nor2_0``
     - 1227.840
     - 1742.580
     - MX
     - 3, 5
   * - ``sg13g2_nor2_1``
     - ``spare_03_05_nor2_1``
     - 1229.760
     - 1742.580
     - MX
     - 3, 5
   * - ``sg13g2_tiehi``
     - ``spare_03_05_tiehi_0``
     - 1244.640
     - 1757.700
     - MX
     - 3, 5
   * - ``sg13g2_tielo``
     - ``spare_03_05_tielo_0``
     - 1234.080
     - 1757.700
     - MX
     - 3, 5
   * - ``sg13g2_tielo``
     - ``spare_03_05_tielo_1``
     - 1233.600
     - 1746.360
     - R0
     - 3, 5
   * - ``sg13g2_tielo``
     - ``spare_03_05_tielo_2``
     - 1240.800
     - 1750.140
     - MX
     - 3, 5
   * - ``sg13g2_tielo``
     - ``spare_03_05_tielo_3``
     - 1242.720
     - 1750.140
     - MX
     - 3, 5
   * - ``sg13g2_xor2_1``
     - ``spare_03_05_xor_0``
     - 1247.040
     - 1738.800
     - R0
     - 3, 5
   * - ``sg13g2_buf_4``
     - ``spare_03_06_buf_0``
     - 1239.360
     - 1961.820
     - MX
     - 3, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_06_flop_0``
     - 1243.200
     - 1961.820
     - MX
     - 3, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_06_flop_1``
     - 1213.920
     - 1961.820
     - MX
     - 3, 6
   * - ``sg13g2_inv_1``
     - ``spare_03_06_inv_0``
     - 1224.960
     - 1973.160
     - R0
     - 3, 6
   * - ``sg13g2_inv_1``
     - ``spare_03_06_inv_1``
     - 1233.120
     - 1954.260
     - MX
     - 3, 6
   * - ``sg13g2_mux2_1``
     - ``spare_03_06_mux_0``
     - 1234.080
     - 1961.820
     - MX
     - 3, 6
   * - ``sg13g2_nand2_1``
     - ``spare_03_06_nand2_0``
     - 1208.160
     - 1961.820
     - MX
     - 3, 6
   * - ``sg13g2_nand2_1``
     - ``spare_03_06_nand2_1``
     - 1210.080
     - 1961.820
     - MX
     - 3, 6
   * - ``sg13g2_nand2_1``
     - ``spare_03_06_nand2_2``
     - 1212.000
     - 1961.820
     - MX
     - 3, 6
   * - ``sg13g2_nand2_1``
     - ``spare_03_06_nand2_3``
     - 1219.680
     - 1958.040
     - R0
     - 3, 6
   * - ``sg13g2_nor2_1``
     - ``spare_03_06_nor2_0``
     - 1221.600
     - 1958.040
     - R0
     - 3, 6
   * - ``sg13g2_nor2_1``
     - ``spare_03_06_nor2_1``
     - 1223.520
     - 1958.040
     - R0
     - 3, 6
   * - ``sg13g2_o21ai_1``
     - ``spare_03_06_oai_0``
     - 1229.280
     - 1958.040
     - R0
     - 3, 6
   * - ``sg13g2_tiehi``
     - ``spare_03_06_tiehi_0``
     - 1235.520
     - 1969.380
     - MX
     - 3, 6
   * - ``sg13g2_tielo``
     - ``spare_03_06_tielo_0``
     - 1224.480
     - 1969.380
     - MX
     - 3, 6
   * - ``sg13g2_tielo``
     - ``spare_03_06_tielo_1``
     - 1229.760
     - 1969.380
     - MX
     - 3, 6
   * - ``sg13g2_tielo``
     - ``spare_03_06_tielo_2``
     - 1231.680
     - 1969.380
     - MX
     - 3, 6
   * - ``sg13g2_tielo``
     - ``spare_03_06_tielo_3``
     - 1233.600
     - 1969.380
     - MX
     - 3, 6
   * - ``sg13g2_xor2_1``
     - ``spare_03_06_xor_0``
     - 1235.520
     - 1958.040
     - R0
     - 3, 6
   * - ``sg13g2_a21oi_1``
     - ``spare_03_07_aoi_0``
     - 1232.160
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_buf_4``
     - ``spare_03_07_buf_0``
     - 1243.200
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_07_flop_0``
     - 1247.040
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_03_07_flop_1``
     - 1217.760
     - 2241.540
     - MX
     - 3, 7
   * - ``sg13g2_inv_1``
     - ``spare_03_07_inv_0``
     - 1228.320
     - 2245.320
     - R0
     - 3, 7
   * - ``sg13g2_inv_1``
     - ``spare_03_07_inv_1``
     - 1229.760
     - 2245.320
     - R0
     - 3, 7
   * - ``sg13g2_mux2_1``
     - ``spare_03_07_mux_0``
     - 1234.560
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_nand2_1``
     - ``spare_03_07_nand2_0``
     - 1213.440
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_nand2_1``
     - ``spare_03_07_nand2_1``
     - 1215.360
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_nand2_1``
     - ``spare_03_07_nand2_2``
     - 1217.280
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_nand2_1``
     - ``spare_03_07_nand2_3``
     - 1219.200
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_nor2_1``
     - ``spare_03_07_nor2_0``
     - 1221.120
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_nor2_1``
     - ``spare_03_07_nor2_1``
     - 1227.360
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_tiehi``
     - ``spare_03_07_tiehi_0``
     - 1236.960
     - 2245.320
     - R0
     - 3, 7
   * - ``sg13g2_tielo``
     - ``spare_03_07_tielo_0``
     - 1230.240
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_tielo``
     - ``spare_03_07_tielo_1``
     - 1231.200
     - 2245.320
     - R0
     - 3, 7
   * - ``sg13g2_tielo``
     - ``spare_03_07_tielo_2``
     - 1233.120
     - 2245.320
     - R0
     - 3, 7
   * - ``sg13g2_tielo``
     - ``spare_03_07_tielo_3``
     - 1235.040
     - 2245.320
     - R0
     - 3, 7
   * - ``sg13g2_xor2_1``
     - ``spare_03_07_xor_0``
     - 1239.360
     - 2237.760
     - R0
     - 3, 7
   * - ``sg13g2_buf_4``
     - ``spare_04_03_buf_0``
     - 1504.320
     - 1236.060
     - MX
     - 4, 3
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_03_flop_0``
     - 1508.160
     - 1239.840
     - R0
     - 4, 3
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_03_flop_1``
     - 1478.880
     - 1243.620
     - MX
     - 4, 3
   * - ``sg13g2_inv_1``
     - ``spare_04_03_inv_0``
     - 1486.080
     - 1236.060
     - MX
     - 4, 3
   * - ``sg13g2_inv_1``
     - ``spare_04_03_inv_1``
     - 1493.280
     - 1236.060
     - MX
     - 4, 3
   * - ``sg13g2_mux2_1``
     - ``spare_04_03_mux_0``
     - 1495.680
     - 1239.840
     - R0
     - 4, 3
   * - ``sg13g2_nand2_1``
     - ``spare_04_03_nand2_0``
     - 1472.160
     - 1239.840
     - R0
     - 4, 3
   * - ``sg13g2_nand2_1``
     - ``spare_04_03_nand2_1``
     - 1478.400
     - 1232.280
     - R0
     - 4, 3
   * - ``sg13g2_nand2_1``
     - ``spare_04_03_nand2_2``
     - 1480.320
     - 1232.280
     - R0
     - 4, 3
   * - ``sg13g2_nand2_1``
     - ``spare_04_03_nand2_3``
     - 1482.720
     - 1232.280
     - R0
     - 4, 3
   * - ``sg13g2_nor2_1``
     - ``spare_04_03_nor2_0``
     - 1480.320
     - 1236.060
     - MX
     - 4, 3
   * - ``sg13g2_nor2_1``
     - ``spare_04_03_nor2_1``
     - 1487.520
     - 1236.060
     - MX
     - 4, 3
   * - ``sg13g2_o21ai_1``
     - ``spare_04_03_oai_0``
     - 1493.280
     - 1239.840
     - R0
     - 4, 3
   * - ``sg13g2_tiehi``
     - ``spare_04_03_tiehi_0``
     - 1498.560
     - 1247.400
     - R0
     - 4, 3
   * - ``sg13g2_tielo``
     - ``spare_04_03_tielo_0``
     - 1491.360
     - 1239.840
     - R0
     - 4, 3
   * - ``sg13g2_tielo``
     - ``spare_04_03_tielo_1``
     - 1492.800
     - 1247.400
     - R0
     - 4, 3
   * - ``sg13g2_tielo``
     - ``spare_04_03_tielo_2``
     - 1494.720
     - 1247.400
     - R0
     - 4, 3
   * - ``sg13g2_tielo``
     - ``spare_04_03_tielo_3``
     - 1496.640
     - 1247.400
     - R0
     - 4, 3
   * - ``sg13g2_xor2_1``
     - ``spare_04_03_xor_0``
     - 1500.480
     - 1236.060
     - MX
     - 4, 3
   * - ``sg13g2_a21oi_1``
     - ``spare_04_04_aoi_0``
     - 1489.440
     - 1500.660
     - MX
     - 4, 4
   * - ``sg13g2_buf_4``
     - ``spare_04_04_buf_0``
     - 1502.880
     - 1500.660
     - MX
     - 4, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_04_flop_0``
     - 1506.720
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_04_flop_1``
     - 1477.440
     - 1504.440
     - R0
     - 4, 4
   * - ``sg13g2_inv_1``
     - ``spare_04_04_inv_0``
     - 1488.960
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_inv_1``
     - ``spare_04_04_inv_1``
     - 1490.400
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_mux2_1``
     - ``spare_04_04_mux_0``
     - 1494.240
     - 1500.660
     - MX
     - 4, 4
   * - ``sg13g2_nand2_1``
     - ``spare_04_04_nand2_0``
     - 1477.440
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_nand2_1``
     - ``spare_04_04_nand2_1``
     - 1475.520
     - 1500.660
     - MX
     - 4, 4
   * - ``sg13g2_nand2_1``
     - ``spare_04_04_nand2_2``
     - 1477.440
     - 1500.660
     - MX
     - 4, 4
   * - ``sg13g2_nand2_1``
     - ``spare_04_04_nand2_3``
     - 1483.200
     - 1496.880
     - R0
     - 4, 4
   * - ``sg13g2_nor2_1``
     - ``spare_04_04_nor2_0``
     - 1481.760
     - 1500.660
     - MX
     - 4, 4
   * - ``sg13g2_nor2_1``
     - ``spare_04_04_nor2_1``
     - 1483.680
     - 1500.660
     - MX
     - 4, 4
   * - ``sg13g2_tiehi``
     - ``spare_04_04_tiehi_0``
     - 1499.040
     - 1508.220
     - MX
     - 4, 4
   * - ``sg13g2_tielo``
     - ``spare_04_04_tielo_0``
     - 1491.360
     - 1508.220
     - MX
     - 4, 4
   * - ``sg13g2_tielo``
     - ``spare_04_04_tielo_1``
     - 1493.280
     - 1508.220
     - MX
     - 4, 4
   * - ``sg13g2_tielo``
     - ``spare_04_04_tielo_2``
     - 1495.200
     - 1508.220
     - MX
     - 4, 4
   * - ``sg13g2_tielo``
     - ``spare_04_04_tielo_3``
     - 1497.120
     - 1508.220
     - MX
     - 4, 4
   * - ``sg13g2_xor2_1``
     - ``spare_04_04_xor_0``
     - 1499.040
     - 1500.660
     - MX
     - 4, 4
   * - ``sg13g2_buf_4``
     - ``spare_04_05_buf_0``
     - 1443.360
     - 1761.480
     - R0
     - 4, 5
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_05_flop_0``
     - 1447.200
     - 1761.480
     - R0
     - 4, 5
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_05_flop_1``
     - 1417.920
     - 1765.260
     - MX
     - 4, 5
   * - ``sg13g2_inv_1``
     - ``spare_04_05_inv_0``
     - 1427.040
     - 1753.920
     - R0
     - 4, 5
   * - ``sg13g2_inv_1``
     - ``spare_04_05_inv_1``
     - 1428.480
     - 1753.920
     - R0
     - 4, 5
   * - ``sg13g2_mux2_1``
     - ``spare_04_05_mux_0``
     - 1434.720
     - 1761.480
     - R0
     - 4, 5
   * - ``sg13g2_nand2_1``
     - ``spare_04_05_nand2_0``
     - 1417.920
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_nand2_1``
     - ``spare_04_05_nand2_1``
     - 1417.440
     - 1761.480
     - R0
     - 4, 5
   * - ``sg13g2_nand2_1``
     - ``spare_04_05_nand2_2``
     - 1419.360
     - 1761.480
     - R0
     - 4, 5
   * - ``sg13g2_nand2_1``
     - ``spare_04_05_nand2_3``
     - 1423.680
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_nor2_1``
     - ``spare_04_05_nor2_0``
     - 1425.600
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_nor2_1``
     - ``spare_04_05_nor2_1``
     - 1427.520
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_o21ai_1``
     - ``spare_04_05_oai_0``
     - 1432.320
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_tiehi``
     - ``spare_04_05_tiehi_0``
     - 1439.520
     - 1769.040
     - R0
     - 4, 5
   * - ``sg13g2_tielo``
     - ``spare_04_05_tielo_0``
     - 1428.960
     - 1761.480
     - R0
     - 4, 5
   * - ``sg13g2_tielo``
     - ``spare_04_05_tielo_1``
     - 1434.720
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_tielo``
     - ``spare_04_05_tielo_2``
     - 1432.320
     - 1769.040
     - R0
     - 4, 5
   * - ``sg13g2_tielo``
     - ``spare_04_05_tielo_3``
     - 1437.600
     - 1757.700
     - MX
     - 4, 5
   * - ``sg13g2_xor2_1``
     - ``spare_04_05_xor_0``
     - 1439.520
     - 1761.480
     - R0
     - 4, 5
   * - ``sg13g2_a21oi_1``
     - ``spare_04_06_aoi_0``
     - 1491.840
     - 1988.280
     - R0
     - 4, 6
   * - ``sg13g2_buf_4``
     - ``spare_04_06_buf_0``
     - 1502.880
     - 1988.280
     - R0
     - 4, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_06_flop_0``
     - 1506.720
     - 1988.280
     - R0
     - 4, 6
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_06_flop_1``
     - 1477.440
     - 1980.720
     - R0
     - 4, 6
   * - ``sg13g2_inv_1``
     - ``spare_04_06_inv_0``
     - 1492.320
     - 1976.940
     - MX
     - 4, 6
   * - ``sg13g2_inv_1``
     - ``spare_04_06_inv_1``
     - 1490.880
     - 1976.940
     - MX
     - 4, 6
   * - ``sg13g2_mux2_1``
     - ``spare_04_06_mux_0``
     - 1494.240
     - 1988.280
     - R0
     - 4, 6
   * - ``sg13g2_nand2_1``
     - ``spare_04_06_nand2_0``
     - 1464.960
     - 1995.840
     - R0
     - 4, 6
   * - ``sg13g2_nand2_1``
     - ``spare_04_06_nand2_1``
     - 1479.840
     - 2003.400
     - R0
     - 4, 6
   * - ``sg13g2_nand2_1``
     - ``spare_04_06_nand2_2``
     - 1470.240
     - 1988.280
     - R0
     - 4, 6
   * - ``sg13g2_nand2_1``
     - ``spare_04_06_nand2_3``
     - 1482.240
     - 1976.940
     - MX
     - 4, 6
   * - ``sg13g2_nor2_1``
     - ``spare_04_06_nor2_0``
     - 1479.840
     - 1999.620
     - MX
     - 4, 6
   * - ``sg13g2_nor2_1``
     - ``spare_04_06_nor2_1``
     - 1484.160
     - 1976.940
     - MX
     - 4, 6
   * - ``sg13g2_tiehi``
     - ``spare_04_06_tiehi_0``
     - 1500.000
     - 1995.840
     - R0
     - 4, 6
   * - ``sg13g2_tielo``
     - ``spare_04_06_tielo_0``
     - 1491.360
     - 1980.720
     - R0
     - 4, 6
   * - ``sg13g2_tielo``
     - ``spare_04_06_tielo_1``
     - 1493.280
     - 1980.720
     - R0
     - 4, 6
   * - ``sg13g2_tielo``
     - ``spare_04_06_tielo_2``
     - 1495.200
     - 2003.400
     - R0
     - 4, 6
   * - ``sg13g2_tielo``
     - ``spare_04_06_tielo_3``
     - 1498.560
     - 2003.400
     - R0
     - 4, 6
   * - ``sg13g2_xor2_1``
     - ``spare_04_06_xor_0``
     - 1499.040
     - 1988.280
     - R0
     - 4, 6
   * - ``sg13g2_buf_4``
     - ``spare_04_07_buf_0``
     - 1532.640
     - 2241.540
     - MX
     - 4, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_07_flop_0``
     - 1536.480
     - 2241.540
     - MX
     - 4, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_04_07_flop_1``
     - 1508.160
     - 2245.320
     - R0
     - 4, 7
   * - ``sg13g2_inv_1``
     - ``spare_04_07_inv_0``
     - 1522.560
     - 2237.760
     - R0
     - 4, 7
   * - ``sg13g2_inv_1``
     - ``spare_04_07_inv_1``
     - 1521.120
     - 2237.760
     - R0
     - 4, 7
   * - ``sg13g2_mux2_1``
     - ``spare_04_07_mux_0``
     - 1524.960
     - 2241.540
     - MX
     - 4, 7
   * - ``sg13g2_nand2_1``
     - ``spare_04_07_nand2_0``
     - 1506.240
     - 2245.320
     - R0
     - 4, 7
   * - ``sg13g2_nand2_1``
     - ``spare_04_07_nand2_1``
     - 1502.880
     - 2241.540
     - MX
     - 4, 7
   * - ``sg13g2_nand2_1``
     - ``spare_04_07_nand2_2``
     - 1504.800
     - 2241.540
     - MX
     - 4, 7
   * - ``sg13g2_nand2_1``
     - ``spare_04_07_nand2_3``
     - 1511.520
     - 2237.760
     - R0
     - 4, 7
   * - ``sg13g2_nor2_1``
     - ``spare_04_07_nor2_0``
     - 1513.440
     - 2237.760
     - R0
     - 4, 7
   * - ``sg13g2_nor2_1``
     - ``spare_04_07_nor2_1``
     - 1519.200
     - 2237.760
     - R0
     - 4, 7
   * - ``sg13g2_o21ai_1``
     - ``spare_04_07_oai_0``
     - 1522.560
     - 2241.540
     - MX
     - 4, 7
   * - ``sg13g2_tiehi``
     - ``spare_04_07_tiehi_0``
     - 1529.760
     - 2249.100
     - MX
     - 4, 7
   * - ``sg13g2_tielo``
     - ``spare_04_07_tielo_0``
     - 1520.640
     - 2241.540
     - MX
     - 4, 7
   * - ``sg13g2_tielo``
     - ``spare_04_07_tielo_1``
     - 1524.000
     - 2249.100
     - MX
     - 4, 7
   * - ``sg13g2_tielo``
     - ``spare_04_07_tielo_2``
     - 1525.920
     - 2249.100
     - MX
     - 4, 7
   * - ``sg13g2_tielo``
     - ``spare_04_07_tielo_3``
     - 1527.840
     - 2249.100
     - MX
     - 4, 7
   * - ``sg13g2_xor2_1``
     - ``spare_04_07_xor_0``
     - 1529.760
     - 2237.760
     - R0
     - 4, 7
   * - ``sg13g2_a21oi_1``
     - ``spare_05_01_aoi_0``
     - 1661.280
     - 737.100
     - MX
     - 5, 1
   * - ``sg13g2_buf_4``
     - ``spare_05_01_buf_0``
     - 1678.080
     - 737.100
     - MX
     - 5, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_01_flop_0``
     - 1681.920
     - 737.100
     - MX
     - 5, 1
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_01_flop_1``
     - 1652.640
     - 740.880
     - R0
     - 5, 1
   * - ``sg13g2_inv_1``
     - ``spare_05_01_inv_0``
     - 1662.720
     - 729.540
     - MX
     - 5, 1
   * - ``sg13g2_inv_1``
     - ``spare_05_01_inv_1``
     - 1666.080
     - 729.540
     - MX
     - 5, 1
   * - ``sg13g2_mux2_1``
     - ``spare_05_01_mux_0``
     - 1669.440
     - 737.100
     - MX
     - 5, 1
   * - ``sg13g2_nand2_1``
     - ``spare_05_01_nand2_0``
     - 1649.280
     - 737.100
     - MX
     - 5, 1
   * - ``sg13g2_nand2_1``
     - ``spare_05_01_nand2_1``
     - 1651.200
     - 737.100
     - MX
     - 5, 1
   * - ``sg13g2_nand2_1``
     - ``spare_05_01_nand2_2``
     - 1653.120
     - 737.100
     - MX
     - 5, 1
   * - ``sg13g2_nand2_1``
     - ``spare_05_01_nand2_3``
     - 1657.920
     - 733.320
     - R0
     - 5, 1
   * - ``sg13g2_nor2_1``
     - ``spare_05_01_nor2_0``
     - 1655.040
     - 737.100
     - MX
     - 5, 1
   * - ``sg13g2_nor2_1``
     - ``spare_05_01_nor2_1``
     - 1662.240
     - 733.320
     - R0
     - 5, 1
   * - ``sg13g2_tiehi``
     - ``spare_05_01_tiehi_0``
     - 1674.240
     - 744.660
     - MX
     - 5, 1
   * - ``sg13g2_tielo``
     - ``spare_05_01_tielo_0``
     - 1659.360
     - 744.660
     - MX
     - 5, 1
   * - ``sg13g2_tielo``
     - ``spare_05_01_tielo_1``
     - 1667.040
     - 748.440
     - R0
     - 5, 1
   * - ``sg13g2_tielo``
     - ``spare_05_01_tielo_2``
     - 1667.520
     - 744.660
     - MX
     - 5, 1
   * - ``sg13g2_tielo``
     - ``spare_05_01_tielo_3``
     - 1672.320
     - 744.660
     - MX
     - 5, 1
   * - ``sg13g2_xor2_1``
     - ``spare_05_01_xor_0``
     - 1674.240
     - 737.100
     - MX
     - 5, 1
   * - ``sg13g2_buf_4``
     - ``spare_05_02_buf_0``
     - 1756.800
     - 1005.480
     - R0
     - 5, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_02_flop_0``
     - 1763.040
     - 1013.040
     - R0
     - 5, 2
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_02_flop_1``
     - 1731.360
     - 1013.040
     - R0
     - 5, 2
   * - ``sg13g2_inv_1``
     - ``spare_05_02_inv_0``
     - 1742.880
     - 1005.480
     - R0
     - 5, 2
   * - ``sg13g2_inv_1``
     - ``spare_05_02_inv_1``
     - 1741.440
     - 1005.480
     - R0
     - 5, 2
   * - ``sg13g2_mux2_1``
     - ``spare_05_02_mux_0``
     - 1748.160
     - 1009.260
     - MX
     - 5, 2
   * - ``sg13g2_nand2_1``
     - ``spare_05_02_nand2_0``
     - 1729.440
     - 1013.040
     - R0
     - 5, 2
   * - ``sg13g2_nand2_1``
     - ``spare_05_02_nand2_1``
     - 1733.280
     - 1009.260
     - MX
     - 5, 2
   * - ``sg13g2_nand2_1``
     - ``spare_05_02_nand2_2``
     - 1735.200
     - 1009.260
     - MX
     - 5, 2
   * - ``sg13g2_nand2_1``
     - ``spare_05_02_nand2_3``
     - 1737.120
     - 1009.260
     - MX
     - 5, 2
   * - ``sg13g2_nor2_1``
     - ``spare_05_02_nor2_0``
     - 1739.040
     - 1009.260
     - MX
     - 5, 2
   * - ``sg13g2_nor2_1``
     - ``spare_05_02_nor2_1``
     - 1740.960
     - 1009.260
     - MX
     - 5, 2
   * - ``sg13g2_o21ai_1``
     - ``spare_05_02_oai_0``
     - 1745.760
     - 1009.260
     - MX
     - 5, 2
   * - ``sg13g2_tiehi``
     - ``spare_05_02_tiehi_0``
     - 1752.960
     - 1001.700
     - MX
     - 5, 2
   * - ``sg13g2_tielo``
     - ``spare_05_02_tielo_0``
     - 1743.840
     - 1009.260
     - MX
     - 5, 2
   * - ``sg13g2_tielo``
     - ``spare_05_02_tielo_1``
     - 1745.280
     - 1005.480
     - R0
     - 5, 2
   * - ``sg13g2_tielo``
     - ``spare_05_02_tielo_2``
     - 1749.120
     - 1005.480
     - R0
     - 5, 2
   * - ``sg13g2_tielo``
     - ``spare_05_02_tielo_3``
     - 1751.040
     - 1005.480
     - R0
     - 5, 2
   * - ``sg13g2_xor2_1``
     - ``spare_05_02_xor_0``
     - 1752.960
     - 1005.480
     - R0
     - 5, 2
   * - ``sg13g2_a21oi_1``
     - ``spare_05_07_aoi_0``
     - 1733.760
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_buf_4``
     - ``spare_05_07_buf_0``
     - 1744.800
     - 2249.100
     - MX
     - 5, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_07_flop_0``
     - 1748.640
     - 2241.540
     - MX
     - 5, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_05_07_flop_1``
     - 1719.360
     - 2245.320
     - R0
     - 5, 7
   * - ``sg13g2_inv_1``
     - ``spare_05_07_inv_0``
     - 1733.280
     - 2245.320
     - R0
     - 5, 7
   * - ``sg13g2_inv_1``
     - ``spare_05_07_inv_1``
     - 1732.320
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_mux2_1``
     - ``spare_05_07_mux_0``
     - 1736.160
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_nand2_1``
     - ``spare_05_07_nand2_0``
     - 1717.440
     - 2245.320
     - R0
     - 5, 7
   * - ``sg13g2_nand2_1``
     - ``spare_05_07_nand2_1``
     - 1717.920
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_nand2_1``
     - ``spare_05_07_nand2_2``
     - 1721.760
     - 2233.980
     - MX
     - 5, 7
   * - ``sg13g2_nand2_1``
     - ``spare_05_07_nand2_3``
     - 1723.680
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_nor2_1``
     - ``spare_05_07_nor2_0``
     - 1727.520
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_nor2_1``
     - ``spare_05_07_nor2_1``
     - 1726.560
     - 2241.540
     - MX
     - 5, 7
   * - ``sg13g2_tiehi``
     - ``spare_05_07_tiehi_0``
     - 1741.920
     - 2252.880
     - R0
     - 5, 7
   * - ``sg13g2_tielo``
     - ``spare_05_07_tielo_0``
     - 1731.840
     - 2249.100
     - MX
     - 5, 7
   * - ``sg13g2_tielo``
     - ``spare_05_07_tielo_1``
     - 1733.760
     - 2249.100
     - MX
     - 5, 7
   * - ``sg13g2_tielo``
     - ``spare_05_07_tielo_2``
     - 1737.600
     - 2249.100
     - MX
     - 5, 7
   * - ``sg13g2_tielo``
     - ``spare_05_07_tielo_3``
     - 1740.000
     - 2252.880
     - R0
     - 5, 7
   * - ``sg13g2_xor2_1``
     - ``spare_05_07_xor_0``
     - 1740.960
     - 2237.760
     - R0
     - 5, 7
   * - ``sg13g2_buf_4``
     - ``spare_06_07_buf_0``
     - 2001.120
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_06_07_flop_0``
     - 2004.960
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_dfrbp_1``
     - ``spare_06_07_flop_1``
     - 1975.680
     - 2233.980
     - MX
     - 6, 7
   * - ``sg13g2_inv_1``
     - ``spare_06_07_inv_0``
     - 1986.720
     - 2226.420
     - MX
     - 6, 7
   * - ``sg13g2_inv_1``
     - ``spare_06_07_inv_1``
     - 1985.280
     - 2226.420
     - MX
     - 6, 7
   * - ``sg13g2_mux2_1``
     - ``spare_06_07_mux_0``
     - 1992.480
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_nand2_1``
     - ``spare_06_07_nand2_0``
     - 1975.680
     - 2226.420
     - MX
     - 6, 7
   * - ``sg13g2_nand2_1``
     - ``spare_06_07_nand2_1``
     - 1979.520
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_nand2_1``
     - ``spare_06_07_nand2_2``
     - 1981.440
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_nand2_1``
     - ``spare_06_07_nand2_3``
     - 1983.360
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_nor2_1``
     - ``spare_06_07_nor2_0``
     - 1985.280
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_nor2_1``
     - ``spare_06_07_nor2_1``
     - 1987.200
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_o21ai_1``
     - ``spare_06_07_oai_0``
     - 1990.080
     - 2230.200
     - R0
     - 6, 7
   * - ``sg13g2_tiehi``
     - ``spare_06_07_tiehi_0``
     - 2000.160
     - 2237.760
     - R0
     - 6, 7
   * - ``sg13g2_tielo``
     - ``spare_06_07_tielo_0``
     - 1988.160
     - 2226.420
     - MX
     - 6, 7
   * - ``sg13g2_tielo``
     - ``spare_06_07_tielo_1``
     - 1992.960
     - 2226.420
     - MX
     - 6, 7
   * - ``sg13g2_tielo``
     - ``spare_06_07_tielo_2``
     - 1993.440
     - 2241.540
     - MX
     - 6, 7
   * - ``sg13g2_tielo``
     - ``spare_06_07_tielo_3``
     - 1995.360
     - 2226.420
     - MX
     - 6, 7
   * - ``sg13g2_xor2_1``
     - ``spare_06_07_xor_0``
     - 1997.280
     - 2230.200
     - R0
     - 6, 7
