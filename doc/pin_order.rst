.. Written by scripts/pin_order.tcl from build/t15/6_final.odb. Do not edit.

.. csv-table:: South edge, west to east (202 pins)
   :header: "Order", "Pin", "Direction", "x (um)", "Metal"
   :widths: 8, 20, 12, 12, 8

   1, out_valid, output, 2.796, M5
   2, out_ready, input, 4.044, M5
   3, out_tag[0], output, 5.292, M5
   4, out_tag[1], output, 6.540, M5
   5, out_tag[2], output, 7.788, M5
   6, out_tag[3], output, 9.036, M5
   7, out_tag[4], output, 10.284, M5
   8, out_tag[5], output, 11.532, M5
   9, out_tag[6], output, 12.780, M5
   10, out_tag[7], output, 14.076, M5
   11, out_mark[0], output, 15.324, M5
   12, out_mark[1], output, 16.572, M5
   13, out_mark[2], output, 17.820, M5
   14, out_mark[3], output, 19.068, M5
   15, out_data[0], output, 20.316, M5
   16, out_data[1], output, 21.564, M5
   17, out_data[2], output, 22.812, M5
   18, out_data[3], output, 24.060, M5
   19, out_data[4], output, 25.308, M5
   20, out_data[5], output, 26.556, M5
   21, out_data[6], output, 27.804, M5
   22, out_data[7], output, 29.052, M5
   23, out_data[8], output, 30.348, M5
   24, out_data[9], output, 31.596, M5
   25, out_data[10], output, 32.844, M5
   26, out_data[11], output, 34.092, M5
   27, out_data[12], output, 35.340, M5
   28, out_data[13], output, 36.588, M5
   29, out_data[14], output, 37.836, M5
   30, out_data[15], output, 39.084, M5
   31, out_data[16], output, 40.332, M5
   32, out_data[17], output, 41.580, M5
   33, out_data[18], output, 42.828, M5
   34, out_data[19], output, 44.076, M5
   35, out_data[20], output, 45.372, M5
   36, out_data[21], output, 46.620, M5
   37, out_data[22], output, 47.868, M5
   38, out_data[23], output, 49.116, M5
   39, out_data[24], output, 50.364, M5
   40, out_data[25], output, 51.612, M5
   41, out_data[26], output, 52.860, M5
   42, out_data[27], output, 54.108, M5
   43, out_data[28], output, 55.356, M5
   44, out_data[29], output, 56.604, M5
   45, out_data[30], output, 57.852, M5
   46, out_data[31], output, 59.100, M5
   47, out_data[32], output, 60.396, M5
   48, out_data[33], output, 61.644, M5
   49, out_data[34], output, 62.892, M5
   50, out_data[35], output, 64.140, M5
   51, out_data[36], output, 65.388, M5
   52, out_data[37], output, 66.636, M5
   53, out_data[38], output, 67.884, M5
   54, out_data[39], output, 69.132, M5
   55, out_data[40], output, 70.380, M5
   56, out_data[41], output, 71.628, M5
   57, out_data[42], output, 72.876, M5
   58, out_data[43], output, 74.124, M5
   59, out_data[44], output, 75.372, M5
   60, out_data[45], output, 76.668, M5
   61, out_data[46], output, 77.916, M5
   62, out_data[47], output, 79.164, M5
   63, in_clk, output, 120.060, M5
   64, in_valid, input, 120.924, M5
   65, in_ready, output, 121.740, M5
   66, in_first, input, 122.604, M5
   67, in_tag[0], input, 123.420, M5
   68, in_tag[1], input, 124.284, M5
   69, in_tag[2], input, 125.100, M5
   70, in_tag[3], input, 125.964, M5
   71, in_tag[4], input, 126.780, M5
   72, in_tag[5], input, 127.644, M5
   73, in_tag[6], input, 128.460, M5
   74, in_tag[7], input, 129.324, M5
   75, in_data[0], input, 130.140, M5
   76, in_data[1], input, 131.004, M5
   77, in_data[2], input, 131.820, M5
   78, in_data[3], input, 132.684, M5
   79, in_data[4], input, 133.500, M5
   80, in_data[5], input, 134.364, M5
   81, in_data[6], input, 135.180, M5
   82, in_data[7], input, 136.044, M5
   83, in_data[8], input, 136.860, M5
   84, in_data[9], input, 137.724, M5
   85, in_data[10], input, 138.540, M5
   86, in_data[11], input, 139.404, M5
   87, in_data[12], input, 140.220, M5
   88, in_data[13], input, 141.084, M5
   89, in_data[14], input, 141.900, M5
   90, in_data[15], input, 142.764, M5
   91, in_data[16], input, 143.580, M5
   92, in_data[17], input, 144.444, M5
   93, in_data[18], input, 145.260, M5
   94, in_data[19], input, 146.124, M5
   95, in_data[20], input, 146.940, M5
   96, in_data[21], input, 147.804, M5
   97, in_data[22], input, 148.620, M5
   98, in_data[23], input, 149.436, M5
   99, in_data[24], input, 150.300, M5
   100, in_data[25], input, 151.116, M5
   101, in_data[26], input, 151.980, M5
   102, in_data[27], input, 152.796, M5
   103, in_data[28], input, 153.660, M5
   104, in_data[29], input, 154.476, M5
   105, in_data[30], input, 155.340, M5
   106, in_data[31], input, 156.156, M5
   107, in_data[32], input, 157.020, M5
   108, in_data[33], input, 157.836, M5
   109, in_data[34], input, 158.700, M5
   110, in_data[35], input, 159.516, M5
   111, in_data[36], input, 160.380, M5
   112, in_data[37], input, 161.196, M5
   113, in_data[38], input, 162.060, M5
   114, in_data[39], input, 162.876, M5
   115, in_data[40], input, 163.740, M5
   116, in_data[41], input, 164.556, M5
   117, in_data[42], input, 165.420, M5
   118, in_data[43], input, 166.236, M5
   119, in_data[44], input, 167.100, M5
   120, in_data[45], input, 167.916, M5
   121, in_data[46], input, 168.780, M5
   122, in_data[47], input, 169.596, M5
   123, in_data[48], input, 170.460, M5
   124, in_data[49], input, 171.276, M5
   125, in_data[50], input, 172.140, M5
   126, in_data[51], input, 172.956, M5
   127, in_data[52], input, 173.820, M5
   128, in_data[53], input, 174.636, M5
   129, in_data[54], input, 175.500, M5
   130, in_data[55], input, 176.316, M5
   131, in_data[56], input, 177.180, M5
   132, in_data[57], input, 177.996, M5
   133, in_data[58], input, 178.812, M5
   134, in_data[59], input, 179.676, M5
   135, in_data[60], input, 180.492, M5
   136, in_data[61], input, 181.356, M5
   137, in_data[62], input, 182.172, M5
   138, in_data[63], input, 183.036, M5
   139, in_data[64], input, 183.852, M5
   140, in_data[65], input, 184.716, M5
   141, in_data[66], input, 185.532, M5
   142, in_data[67], input, 186.396, M5
   143, in_data[68], input, 187.212, M5
   144, in_data[69], input, 188.076, M5
   145, in_data[70], input, 188.892, M5
   146, in_data[71], input, 189.756, M5
   147, in_data[72], input, 190.572, M5
   148, in_data[73], input, 191.436, M5
   149, in_data[74], input, 192.252, M5
   150, in_data[75], input, 193.116, M5
   151, in_data[76], input, 193.932, M5
   152, in_data[77], input, 194.796, M5
   153, in_data[78], input, 195.612, M5
   154, in_data[79], input, 196.476, M5
   155, in_data[80], input, 197.292, M5
   156, in_data[81], input, 198.156, M5
   157, in_data[82], input, 198.972, M5
   158, in_data[83], input, 199.836, M5
   159, in_data[84], input, 200.652, M5
   160, in_data[85], input, 201.516, M5
   161, in_data[86], input, 202.332, M5
   162, in_data[87], input, 203.196, M5
   163, in_data[88], input, 204.012, M5
   164, in_data[89], input, 204.876, M5
   165, in_data[90], input, 205.692, M5
   166, in_data[91], input, 206.556, M5
   167, in_data[92], input, 207.372, M5
   168, in_data[93], input, 208.188, M5
   169, in_data[94], input, 209.052, M5
   170, in_data[95], input, 209.868, M5
   171, in_data[96], input, 210.732, M5
   172, in_data[97], input, 211.548, M5
   173, in_data[98], input, 212.412, M5
   174, in_data[99], input, 213.228, M5
   175, in_data[100], input, 214.092, M5
   176, in_data[101], input, 214.908, M5
   177, in_data[102], input, 215.772, M5
   178, in_data[103], input, 216.588, M5
   179, in_data[104], input, 217.452, M5
   180, in_data[105], input, 218.268, M5
   181, in_data[106], input, 219.132, M5
   182, in_data[107], input, 219.948, M5
   183, in_data[108], input, 220.812, M5
   184, in_data[109], input, 221.628, M5
   185, in_data[110], input, 222.492, M5
   186, in_data[111], input, 223.308, M5
   187, in_data[112], input, 224.172, M5
   188, in_data[113], input, 224.988, M5
   189, in_data[114], input, 225.852, M5
   190, in_data[115], input, 226.668, M5
   191, in_data[116], input, 227.532, M5
   192, in_data[117], input, 228.348, M5
   193, in_data[118], input, 229.212, M5
   194, in_data[119], input, 230.028, M5
   195, in_data[120], input, 230.892, M5
   196, in_data[121], input, 231.708, M5
   197, in_data[122], input, 232.572, M5
   198, in_data[123], input, 233.388, M5
   199, in_data[124], input, 234.252, M5
   200, in_data[125], input, 235.068, M5
   201, in_data[126], input, 235.932, M5
   202, in_data[127], input, 236.748, M5

.. csv-table:: West edge, south to north (121 pins)
   :header: "Order", "Pin", "Direction", "y (um)", "Metal"
   :widths: 8, 20, 12, 12, 8

   1, clk_ras, input, 2.508, M4
   2, rst_ras_n, input, 3.228, M4
   3, clk_bi, input, 3.948, M4
   4, clk_sb, input, 4.668, M4
   5, scan_clk, input, 5.436, M4
   6, rst_core_n, input, 6.156, M4
   7, clk_cfg, input, 6.876, M4
   8, rst_cfg_n, input, 7.596, M4
   9, reg_req, input, 8.316, M4
   10, reg_write, input, 9.036, M4
   11, reg_addr[0], input, 9.756, M4
   12, reg_addr[1], input, 10.476, M4
   13, reg_addr[2], input, 11.196, M4
   14, reg_addr[3], input, 11.916, M4
   15, reg_addr[4], input, 12.636, M4
   16, reg_addr[5], input, 13.356, M4
   17, reg_addr[6], input, 14.076, M4
   18, reg_addr[7], input, 14.796, M4
   19, reg_addr[8], input, 15.516, M4
   20, reg_addr[9], input, 16.236, M4
   21, reg_addr[10], input, 16.956, M4
   22, reg_addr[11], input, 17.676, M4
   23, reg_wdata[0], input, 18.444, M4
   24, reg_wdata[1], input, 19.164, M4
   25, reg_wdata[2], input, 19.884, M4
   26, reg_wdata[3], input, 20.604, M4
   27, reg_wdata[4], input, 21.324, M4
   28, reg_wdata[5], input, 22.044, M4
   29, reg_wdata[6], input, 22.764, M4
   30, reg_wdata[7], input, 23.484, M4
   31, reg_wdata[8], input, 24.204, M4
   32, reg_wdata[9], input, 24.924, M4
   33, reg_wdata[10], input, 25.644, M4
   34, reg_wdata[11], input, 26.364, M4
   35, reg_wdata[12], input, 27.084, M4
   36, reg_wdata[13], input, 27.804, M4
   37, reg_wdata[14], input, 28.524, M4
   38, reg_wdata[15], input, 29.244, M4
   39, reg_wdata[16], input, 29.964, M4
   40, reg_wdata[17], input, 30.732, M4
   41, reg_wdata[18], input, 31.452, M4
   42, reg_wdata[19], input, 32.172, M4
   43, reg_wdata[20], input, 32.892, M4
   44, reg_wdata[21], input, 33.612, M4
   45, reg_wdata[22], input, 34.332, M4
   46, reg_wdata[23], input, 35.052, M4
   47, reg_wdata[24], input, 35.772, M4
   48, reg_wdata[25], input, 36.492, M4
   49, reg_wdata[26], input, 37.212, M4
   50, reg_wdata[27], input, 37.932, M4
   51, reg_wdata[28], input, 38.652, M4
   52, reg_wdata[29], input, 39.372, M4
   53, reg_wdata[30], input, 40.092, M4
   54, reg_wdata[31], input, 40.812, M4
   55, reg_ack, output, 41.532, M4
   56, reg_rdata[0], output, 42.252, M4
   57, reg_rdata[1], output, 42.972, M4
   58, reg_rdata[2], output, 43.740, M4
   59, reg_rdata[3], output, 44.460, M4
   60, reg_rdata[4], output, 45.180, M4
   61, reg_rdata[5], output, 45.900, M4
   62, reg_rdata[6], output, 46.620, M4
   63, reg_rdata[7], output, 47.340, M4
   64, reg_rdata[8], output, 48.060, M4
   65, reg_rdata[9], output, 48.780, M4
   66, reg_rdata[10], output, 49.500, M4
   67, reg_rdata[11], output, 50.220, M4
   68, reg_rdata[12], output, 50.940, M4
   69, reg_rdata[13], output, 51.660, M4
   70, reg_rdata[14], output, 52.380, M4
   71, reg_rdata[15], output, 53.100, M4
   72, reg_rdata[16], output, 53.820, M4
   73, reg_rdata[17], output, 54.540, M4
   74, reg_rdata[18], output, 55.260, M4
   75, reg_rdata[19], output, 56.028, M4
   76, reg_rdata[20], output, 56.748, M4
   77, reg_rdata[21], output, 57.468, M4
   78, reg_rdata[22], output, 58.188, M4
   79, reg_rdata[23], output, 58.908, M4
   80, reg_rdata[24], output, 59.628, M4
   81, reg_rdata[25], output, 60.348, M4
   82, reg_rdata[26], output, 61.068, M4
   83, reg_rdata[27], output, 61.788, M4
   84, reg_rdata[28], output, 62.508, M4
   85, reg_rdata[29], output, 63.228, M4
   86, reg_rdata[30], output, 63.948, M4
   87, reg_rdata[31], output, 64.668, M4
   88, test_mode, input, 66.252, M4
   89, scan_en, input, 68.748, M4
   90, scan_in[0], input, 71.196, M4
   91, scan_in[1], input, 73.692, M4
   92, scan_in[2], input, 76.140, M4
   93, scan_in[3], input, 78.636, M4
   94, scan_in[4], input, 81.084, M4
   95, scan_in[5], input, 83.580, M4
   96, scan_in[6], input, 86.028, M4
   97, scan_in[7], input, 88.524, M4
   98, scan_in[8], input, 90.972, M4
   99, scan_in[9], input, 93.468, M4
   100, scan_in[10], input, 95.916, M4
   101, scan_in[11], input, 98.412, M4
   102, scan_in[12], input, 100.860, M4
   103, scan_in[13], input, 103.356, M4
   104, scan_in[14], input, 105.804, M4
   105, scan_in[15], input, 108.252, M4
   106, scan_out[0], output, 110.748, M4
   107, scan_out[1], output, 113.196, M4
   108, scan_out[2], output, 115.692, M4
   109, scan_out[3], output, 118.140, M4
   110, scan_out[4], output, 120.636, M4
   111, scan_out[5], output, 123.084, M4
   112, scan_out[6], output, 125.580, M4
   113, scan_out[7], output, 128.028, M4
   114, scan_out[8], output, 130.524, M4
   115, scan_out[9], output, 132.972, M4
   116, scan_out[10], output, 135.468, M4
   117, scan_out[11], output, 137.916, M4
   118, scan_out[12], output, 140.412, M4
   119, scan_out[13], output, 142.860, M4
   120, scan_out[14], output, 145.356, M4
   121, scan_out[15], output, 147.804, M4
