VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cte_top
  FOREIGN cte_top 0 0 ;
  CLASS BLOCK ;
  SIZE 4721.76 BY 1364.58 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2306.3 1363.86 2306.5 1364.58 ;
    END
  END clk
  PIN crank_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1788.86 1363.86 1789.06 1364.58 ;
    END
  END crank_data[0]
  PIN crank_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1766.78 1363.86 1766.98 1364.58 ;
    END
  END crank_data[10]
  PIN crank_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1676.54 1363.86 1676.74 1364.58 ;
    END
  END crank_data[11]
  PIN crank_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1750.46 1363.86 1750.66 1364.58 ;
    END
  END crank_data[12]
  PIN crank_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1705.34 1363.86 1705.54 1364.58 ;
    END
  END crank_data[13]
  PIN crank_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1718.78 1363.86 1718.98 1364.58 ;
    END
  END crank_data[14]
  PIN crank_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1717.82 1363.86 1718.02 1364.58 ;
    END
  END crank_data[15]
  PIN crank_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2305.34 1363.86 2305.54 1364.58 ;
    END
  END crank_data[16]
  PIN crank_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2304.38 1363.86 2304.58 1364.58 ;
    END
  END crank_data[17]
  PIN crank_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2303.42 1363.86 2303.62 1364.58 ;
    END
  END crank_data[18]
  PIN crank_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2302.46 1363.86 2302.66 1364.58 ;
    END
  END crank_data[19]
  PIN crank_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1700.54 1363.86 1700.74 1364.58 ;
    END
  END crank_data[1]
  PIN crank_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2301.5 1363.86 2301.7 1364.58 ;
    END
  END crank_data[20]
  PIN crank_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2300.54 1363.86 2300.74 1364.58 ;
    END
  END crank_data[21]
  PIN crank_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2299.58 1363.86 2299.78 1364.58 ;
    END
  END crank_data[22]
  PIN crank_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2298.62 1363.86 2298.82 1364.58 ;
    END
  END crank_data[23]
  PIN crank_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2297.66 1363.86 2297.86 1364.58 ;
    END
  END crank_data[24]
  PIN crank_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2296.7 1363.86 2296.9 1364.58 ;
    END
  END crank_data[25]
  PIN crank_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2295.74 1363.86 2295.94 1364.58 ;
    END
  END crank_data[26]
  PIN crank_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2294.78 1363.86 2294.98 1364.58 ;
    END
  END crank_data[27]
  PIN crank_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2293.82 1363.86 2294.02 1364.58 ;
    END
  END crank_data[28]
  PIN crank_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2292.86 1363.86 2293.06 1364.58 ;
    END
  END crank_data[29]
  PIN crank_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1699.58 1363.86 1699.78 1364.58 ;
    END
  END crank_data[2]
  PIN crank_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2291.9 1363.86 2292.1 1364.58 ;
    END
  END crank_data[30]
  PIN crank_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2290.94 1363.86 2291.14 1364.58 ;
    END
  END crank_data[31]
  PIN crank_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1720.7 1363.86 1720.9 1364.58 ;
    END
  END crank_data[3]
  PIN crank_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1796.54 1363.86 1796.74 1364.58 ;
    END
  END crank_data[4]
  PIN crank_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1679.42 1363.86 1679.62 1364.58 ;
    END
  END crank_data[5]
  PIN crank_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1678.46 1363.86 1678.66 1364.58 ;
    END
  END crank_data[6]
  PIN crank_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1737.02 1363.86 1737.22 1364.58 ;
    END
  END crank_data[7]
  PIN crank_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1698.62 1363.86 1698.82 1364.58 ;
    END
  END crank_data[8]
  PIN crank_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1797.5 1363.86 1797.7 1364.58 ;
    END
  END crank_data[9]
  PIN crank_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1713.02 1363.86 1713.22 1364.58 ;
    END
  END crank_ready
  PIN crank_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1713.98 1363.86 1714.18 1364.58 ;
    END
  END crank_valid
  PIN event_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  533.18 1363.86 533.38 1364.58 ;
    END
  END event_data[0]
  PIN event_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  467.9 1363.86 468.1 1364.58 ;
    END
  END event_data[10]
  PIN event_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  507.26 1363.86 507.46 1364.58 ;
    END
  END event_data[11]
  PIN event_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  943.1 1363.86 943.3 1364.58 ;
    END
  END event_data[12]
  PIN event_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1026.62 1363.86 1026.82 1364.58 ;
    END
  END event_data[13]
  PIN event_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  860.54 1363.86 860.74 1364.58 ;
    END
  END event_data[14]
  PIN event_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  911.42 1363.86 911.62 1364.58 ;
    END
  END event_data[15]
  PIN event_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  825.98 1363.86 826.18 1364.58 ;
    END
  END event_data[16]
  PIN event_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  985.34 1363.86 985.54 1364.58 ;
    END
  END event_data[17]
  PIN event_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  956.54 1363.86 956.74 1364.58 ;
    END
  END event_data[18]
  PIN event_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1011.26 1363.86 1011.46 1364.58 ;
    END
  END event_data[19]
  PIN event_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  542.78 1363.86 542.98 1364.58 ;
    END
  END event_data[1]
  PIN event_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  853.82 1363.86 854.02 1364.58 ;
    END
  END event_data[20]
  PIN event_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1111.1 1363.86 1111.3 1364.58 ;
    END
  END event_data[21]
  PIN event_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1110.14 1363.86 1110.34 1364.58 ;
    END
  END event_data[22]
  PIN event_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  926.78 1363.86 926.98 1364.58 ;
    END
  END event_data[23]
  PIN event_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  836.54 1363.86 836.74 1364.58 ;
    END
  END event_data[24]
  PIN event_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2289.98 1363.86 2290.18 1364.58 ;
    END
  END event_data[25]
  PIN event_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2289.02 1363.86 2289.22 1364.58 ;
    END
  END event_data[26]
  PIN event_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1690.94 1363.86 1691.14 1364.58 ;
    END
  END event_data[27]
  PIN event_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  909.5 1363.86 909.7 1364.58 ;
    END
  END event_data[28]
  PIN event_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  924.86 1363.86 925.06 1364.58 ;
    END
  END event_data[29]
  PIN event_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  457.34 1363.86 457.54 1364.58 ;
    END
  END event_data[2]
  PIN event_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1132.22 1363.86 1132.42 1364.58 ;
    END
  END event_data[30]
  PIN event_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1126.46 1363.86 1126.66 1364.58 ;
    END
  END event_data[31]
  PIN event_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  585.02 1363.86 585.22 1364.58 ;
    END
  END event_data[3]
  PIN event_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  521.66 1363.86 521.86 1364.58 ;
    END
  END event_data[4]
  PIN event_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  485.18 1363.86 485.38 1364.58 ;
    END
  END event_data[5]
  PIN event_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  465.02 1363.86 465.22 1364.58 ;
    END
  END event_data[6]
  PIN event_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  619.58 1363.86 619.78 1364.58 ;
    END
  END event_data[7]
  PIN event_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  489.98 1363.86 490.18 1364.58 ;
    END
  END event_data[8]
  PIN event_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  456.38 1363.86 456.58 1364.58 ;
    END
  END event_data[9]
  PIN event_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1695.74 1363.86 1695.94 1364.58 ;
    END
  END event_ready
  PIN event_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1696.7 1363.86 1696.9 1364.58 ;
    END
  END event_valid
  PIN host_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 765.56 0.72 765.76 ;
    END
  END host_clk
  PIN host_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.56 0.72 660.76 ;
    END
  END host_rst_n
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 661.4 0.72 661.6 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 679.04 0.72 679.24 ;
    END
  END reg_addr[0]
  PIN reg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 684.92 0.72 685.12 ;
    END
  END reg_addr[10]
  PIN reg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 681.56 0.72 681.76 ;
    END
  END reg_addr[11]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 732.8 0.72 733 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 725.24 0.72 725.44 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 721.04 0.72 721.24 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 695 0.72 695.2 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 686.6 0.72 686.8 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 742.88 0.72 743.08 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 715.16 0.72 715.36 ;
    END
  END reg_addr[7]
  PIN reg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 679.88 0.72 680.08 ;
    END
  END reg_addr[8]
  PIN reg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 690.8 0.72 691 ;
    END
  END reg_addr[9]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 672.32 0.72 672.52 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.92 0.72 664.12 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.08 0.72 663.28 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 668.96 0.72 669.16 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 683.24 0.72 683.44 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 694.16 0.72 694.36 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 666.44 0.72 666.64 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 703.4 0.72 703.6 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 689.12 0.72 689.32 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 674.84 0.72 675.04 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 711.8 0.72 712 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 675.68 0.72 675.88 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 669.8 0.72 670 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 707.6 0.72 707.8 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 668.12 0.72 668.32 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 673.16 0.72 673.36 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 713.48 0.72 713.68 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 710.12 0.72 710.32 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 706.76 0.72 706.96 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 687.44 0.72 687.64 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 709.28 0.72 709.48 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 705.08 0.72 705.28 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 665.6 0.72 665.8 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 689.96 0.72 690.16 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 677.36 0.72 677.56 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 676.52 0.72 676.72 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 667.28 0.72 667.48 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 671.48 0.72 671.68 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 670.64 0.72 670.84 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 674 0.72 674.2 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 662.24 0.72 662.44 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 710.96 0.72 711.16 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 680.72 0.72 680.92 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 752.96 0.72 753.16 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 749.6 0.72 749.8 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 735.32 0.72 735.52 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 747.92 0.72 748.12 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 744.56 0.72 744.76 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 739.52 0.72 739.72 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 761.36 0.72 761.56 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 716.84 0.72 717.04 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 756.32 0.72 756.52 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 762.2 0.72 762.4 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 755.48 0.72 755.68 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 721.88 0.72 722.08 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 712.64 0.72 712.84 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 757.16 0.72 757.36 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 730.28 0.72 730.48 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 751.28 0.72 751.48 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 700.88 0.72 701.08 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 682.4 0.72 682.6 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 685.76 0.72 685.96 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 704.24 0.72 704.44 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 759.68 0.72 759.88 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 760.52 0.72 760.72 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 748.76 0.72 748.96 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.04 0.72 763.24 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 684.08 0.72 684.28 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 731.12 0.72 731.32 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 733.64 0.72 733.84 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 705.92 0.72 706.12 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 731.96 0.72 732.16 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 750.44 0.72 750.64 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 734.48 0.72 734.68 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 720.2 0.72 720.4 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 695.84 0.72 696.04 ;
    END
  END reg_write
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1410.62 0 1410.82 0.72 ;
    END
  END result_data[0]
  PIN result_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1737.98 0 1738.18 0.72 ;
    END
  END result_data[10]
  PIN result_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1366.46 0 1366.66 0.72 ;
    END
  END result_data[11]
  PIN result_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1104.38 0 1104.58 0.72 ;
    END
  END result_data[12]
  PIN result_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1089.98 0 1090.18 0.72 ;
    END
  END result_data[13]
  PIN result_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1095.74 0 1095.94 0.72 ;
    END
  END result_data[14]
  PIN result_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1681.34 0 1681.54 0.72 ;
    END
  END result_data[15]
  PIN result_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1134.14 0 1134.34 0.72 ;
    END
  END result_data[16]
  PIN result_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1096.7 0 1096.9 0.72 ;
    END
  END result_data[17]
  PIN result_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1561.34 0 1561.54 0.72 ;
    END
  END result_data[18]
  PIN result_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1784.06 0 1784.26 0.72 ;
    END
  END result_data[19]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1637.18 0 1637.38 0.72 ;
    END
  END result_data[1]
  PIN result_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1442.3 0 1442.5 0.72 ;
    END
  END result_data[20]
  PIN result_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1644.86 0 1645.06 0.72 ;
    END
  END result_data[21]
  PIN result_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1329.98 0 1330.18 0.72 ;
    END
  END result_data[22]
  PIN result_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1427.9 0 1428.1 0.72 ;
    END
  END result_data[23]
  PIN result_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1207.1 0 1207.3 0.72 ;
    END
  END result_data[24]
  PIN result_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1799.42 0 1799.62 0.72 ;
    END
  END result_data[25]
  PIN result_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1929.98 0 1930.18 0.72 ;
    END
  END result_data[26]
  PIN result_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1827.26 0 1827.46 0.72 ;
    END
  END result_data[27]
  PIN result_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1881.98 0 1882.18 0.72 ;
    END
  END result_data[28]
  PIN result_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2008.7 0 2008.9 0.72 ;
    END
  END result_data[29]
  PIN result_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1600.7 0 1600.9 0.72 ;
    END
  END result_data[2]
  PIN result_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1833.02 0 1833.22 0.72 ;
    END
  END result_data[30]
  PIN result_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1662.14 0 1662.34 0.72 ;
    END
  END result_data[31]
  PIN result_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1602.62 0 1602.82 0.72 ;
    END
  END result_data[32]
  PIN result_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1965.5 0 1965.7 0.72 ;
    END
  END result_data[33]
  PIN result_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2062.46 0 2062.66 0.72 ;
    END
  END result_data[34]
  PIN result_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1520.06 0 1520.26 0.72 ;
    END
  END result_data[35]
  PIN result_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1517.18 0 1517.38 0.72 ;
    END
  END result_data[36]
  PIN result_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1302.14 0 1302.34 0.72 ;
    END
  END result_data[37]
  PIN result_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1245.5 0 1245.7 0.72 ;
    END
  END result_data[38]
  PIN result_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1105.34 0 1105.54 0.72 ;
    END
  END result_data[39]
  PIN result_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1270.46 0 1270.66 0.72 ;
    END
  END result_data[3]
  PIN result_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1224.38 0 1224.58 0.72 ;
    END
  END result_data[40]
  PIN result_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1565.18 0 1565.38 0.72 ;
    END
  END result_data[41]
  PIN result_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1113.98 0 1114.18 0.72 ;
    END
  END result_data[42]
  PIN result_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1094.78 0 1094.98 0.72 ;
    END
  END result_data[43]
  PIN result_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1891.58 0 1891.78 0.72 ;
    END
  END result_data[44]
  PIN result_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1840.7 0 1840.9 0.72 ;
    END
  END result_data[45]
  PIN result_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1728.38 0 1728.58 0.72 ;
    END
  END result_data[46]
  PIN result_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2073.02 0 2073.22 0.72 ;
    END
  END result_data[47]
  PIN result_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1751.42 0 1751.62 0.72 ;
    END
  END result_data[48]
  PIN result_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1961.66 0 1961.86 0.72 ;
    END
  END result_data[49]
  PIN result_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1407.74 0 1407.94 0.72 ;
    END
  END result_data[4]
  PIN result_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1913.66 0 1913.86 0.72 ;
    END
  END result_data[50]
  PIN result_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1711.1 0 1711.3 0.72 ;
    END
  END result_data[51]
  PIN result_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2068.22 0 2068.42 0.72 ;
    END
  END result_data[52]
  PIN result_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2039.42 0 2039.62 0.72 ;
    END
  END result_data[53]
  PIN result_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1741.82 0 1742.02 0.72 ;
    END
  END result_data[54]
  PIN result_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1479.74 0 1479.94 0.72 ;
    END
  END result_data[55]
  PIN result_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2070.14 0 2070.34 0.72 ;
    END
  END result_data[56]
  PIN result_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1892.54 0 1892.74 0.72 ;
    END
  END result_data[57]
  PIN result_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2027.9 0 2028.1 0.72 ;
    END
  END result_data[58]
  PIN result_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1252.22 0 1252.42 0.72 ;
    END
  END result_data[59]
  PIN result_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1081.34 0 1081.54 0.72 ;
    END
  END result_data[5]
  PIN result_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1994.3 0 1994.5 0.72 ;
    END
  END result_data[60]
  PIN result_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2069.18 0 2069.38 0.72 ;
    END
  END result_data[61]
  PIN result_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1938.62 0 1938.82 0.72 ;
    END
  END result_data[62]
  PIN result_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1545.98 0 1546.18 0.72 ;
    END
  END result_data[63]
  PIN result_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1640.06 0 1640.26 0.72 ;
    END
  END result_data[6]
  PIN result_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1390.46 0 1390.66 0.72 ;
    END
  END result_data[7]
  PIN result_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1281.98 0 1282.18 0.72 ;
    END
  END result_data[8]
  PIN result_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1097.66 0 1097.86 0.72 ;
    END
  END result_data[9]
  PIN result_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1833.98 0 1834.18 0.72 ;
    END
  END result_ready
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1821.5 0 1821.7 0.72 ;
    END
  END result_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2307.26 1363.86 2307.46 1364.58 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1346 0.72 1346.2 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 187.64 0.72 187.84 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 342.2 0.72 342.4 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 511.04 0.72 511.24 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 678.2 0.72 678.4 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 931.04 0.72 931.24 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1073.84 0.72 1074.04 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1210.76 0.72 1210.96 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 742.04 0.72 742.24 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 93.56 0.72 93.76 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 295.16 0.72 295.36 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 485 0.72 485.2 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 627.8 0.72 628 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 829.4 0.72 829.6 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 942.8 0.72 943 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1115 0.72 1115.2 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 688.28 0.72 688.48 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 664.76 0.72 664.96 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  4709.78 11.12 4711.98 1353.46 ;
        RECT  4634.18 11.12 4636.38 1353.46 ;
        RECT  4558.58 11.12 4560.78 1353.46 ;
        RECT  4482.98 11.12 4485.18 1353.46 ;
        RECT  4407.38 11.12 4409.58 1353.46 ;
        RECT  4331.78 11.12 4333.98 1353.46 ;
        RECT  4256.18 11.12 4258.38 1353.46 ;
        RECT  4180.58 11.12 4182.78 1353.46 ;
        RECT  4104.98 11.12 4107.18 1353.46 ;
        RECT  4029.38 11.12 4031.58 1353.46 ;
        RECT  3953.78 11.12 3955.98 1353.46 ;
        RECT  3878.18 11.12 3880.38 1353.46 ;
        RECT  3802.58 11.12 3804.78 1353.46 ;
        RECT  3726.98 11.12 3729.18 1353.46 ;
        RECT  3651.38 11.12 3653.58 1353.46 ;
        RECT  3575.78 11.12 3577.98 1353.46 ;
        RECT  3500.18 11.12 3502.38 1353.46 ;
        RECT  3424.58 11.12 3426.78 1353.46 ;
        RECT  3348.98 11.12 3351.18 1353.46 ;
        RECT  3273.38 11.12 3275.58 1353.46 ;
        RECT  3197.78 11.12 3199.98 1353.46 ;
        RECT  3122.18 11.12 3124.38 1353.46 ;
        RECT  3046.58 11.12 3048.78 1353.46 ;
        RECT  2970.98 11.12 2973.18 1353.46 ;
        RECT  2895.38 11.12 2897.58 1353.46 ;
        RECT  2819.78 11.12 2821.98 1353.46 ;
        RECT  2744.18 11.12 2746.38 1353.46 ;
        RECT  2668.58 11.12 2670.78 1353.46 ;
        RECT  2592.98 11.12 2595.18 1353.46 ;
        RECT  2517.38 11.12 2519.58 1353.46 ;
        RECT  2441.78 11.12 2443.98 1353.46 ;
        RECT  2366.18 11.12 2368.38 1353.46 ;
        RECT  2290.58 10.71 2292.78 1353.46 ;
        RECT  2214.98 10.71 2217.18 1353.46 ;
        RECT  2139.38 10.71 2141.58 1353.46 ;
        RECT  2063.78 10.71 2065.98 1353.46 ;
        RECT  1988.18 10.71 1990.38 1353.46 ;
        RECT  1912.58 10.71 1914.78 1353.46 ;
        RECT  1836.98 10.71 1839.18 1353.46 ;
        RECT  1761.38 10.71 1763.58 1353.46 ;
        RECT  1685.78 10.71 1687.98 1353.46 ;
        RECT  1610.18 10.71 1612.38 1353.46 ;
        RECT  1534.58 10.71 1536.78 1353.46 ;
        RECT  1458.98 10.71 1461.18 1353.46 ;
        RECT  1383.38 10.71 1385.58 1353.46 ;
        RECT  1307.78 10.71 1309.98 1353.46 ;
        RECT  1232.18 10.71 1234.38 1353.46 ;
        RECT  1156.58 10.71 1158.78 1353.46 ;
        RECT  1080.98 10.71 1083.18 1353.46 ;
        RECT  1005.38 10.71 1007.58 1353.46 ;
        RECT  929.78 10.71 931.98 1353.46 ;
        RECT  854.18 10.71 856.38 1353.46 ;
        RECT  778.58 10.71 780.78 1353.46 ;
        RECT  702.98 10.71 705.18 1353.46 ;
        RECT  627.38 10.71 629.58 1353.46 ;
        RECT  551.78 10.71 553.98 1353.46 ;
        RECT  476.18 10.71 478.38 1353.46 ;
        RECT  400.58 10.71 402.78 1353.46 ;
        RECT  324.98 10.71 327.18 1353.46 ;
        RECT  249.38 10.71 251.58 1353.46 ;
        RECT  173.78 10.71 175.98 1353.46 ;
        RECT  98.18 10.71 100.38 1353.46 ;
        RECT  22.58 10.71 24.78 1353.46 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  4671.98 11.12 4674.18 1353.46 ;
        RECT  4596.38 11.12 4598.58 1353.46 ;
        RECT  4520.78 11.12 4522.98 1353.46 ;
        RECT  4445.18 11.12 4447.38 1353.46 ;
        RECT  4369.58 11.12 4371.78 1353.46 ;
        RECT  4293.98 11.12 4296.18 1353.46 ;
        RECT  4218.38 11.12 4220.58 1353.46 ;
        RECT  4142.78 11.12 4144.98 1353.46 ;
        RECT  4067.18 11.12 4069.38 1353.46 ;
        RECT  3991.58 11.12 3993.78 1353.46 ;
        RECT  3915.98 11.12 3918.18 1353.46 ;
        RECT  3840.38 11.12 3842.58 1353.46 ;
        RECT  3764.78 11.12 3766.98 1353.46 ;
        RECT  3689.18 11.12 3691.38 1353.46 ;
        RECT  3613.58 11.12 3615.78 1353.46 ;
        RECT  3537.98 11.12 3540.18 1353.46 ;
        RECT  3462.38 11.12 3464.58 1353.46 ;
        RECT  3386.78 11.12 3388.98 1353.46 ;
        RECT  3311.18 11.12 3313.38 1353.46 ;
        RECT  3235.58 11.12 3237.78 1353.46 ;
        RECT  3159.98 11.12 3162.18 1353.46 ;
        RECT  3084.38 11.12 3086.58 1353.46 ;
        RECT  3008.78 11.12 3010.98 1353.46 ;
        RECT  2933.18 11.12 2935.38 1353.46 ;
        RECT  2857.58 11.12 2859.78 1353.46 ;
        RECT  2781.98 11.12 2784.18 1353.46 ;
        RECT  2706.38 11.12 2708.58 1353.46 ;
        RECT  2630.78 11.12 2632.98 1353.46 ;
        RECT  2555.18 11.12 2557.38 1353.46 ;
        RECT  2479.58 11.12 2481.78 1353.46 ;
        RECT  2403.98 11.12 2406.18 1353.46 ;
        RECT  2328.38 11.12 2330.58 1353.46 ;
        RECT  2252.78 11.12 2254.98 1353.87 ;
        RECT  2177.18 11.12 2179.38 1353.87 ;
        RECT  2101.58 11.12 2103.78 1353.87 ;
        RECT  2025.98 11.12 2028.18 1353.87 ;
        RECT  1950.38 11.12 1952.58 1353.87 ;
        RECT  1874.78 11.12 1876.98 1353.87 ;
        RECT  1799.18 11.12 1801.38 1353.87 ;
        RECT  1723.58 11.12 1725.78 1353.87 ;
        RECT  1647.98 11.12 1650.18 1353.87 ;
        RECT  1572.38 11.12 1574.58 1353.87 ;
        RECT  1496.78 11.12 1498.98 1353.87 ;
        RECT  1421.18 11.12 1423.38 1353.87 ;
        RECT  1345.58 11.12 1347.78 1353.87 ;
        RECT  1269.98 11.12 1272.18 1353.87 ;
        RECT  1194.38 11.12 1196.58 1353.87 ;
        RECT  1118.78 11.12 1120.98 1353.87 ;
        RECT  1043.18 11.12 1045.38 1353.87 ;
        RECT  967.58 11.12 969.78 1353.87 ;
        RECT  891.98 11.12 894.18 1353.87 ;
        RECT  816.38 11.12 818.58 1353.87 ;
        RECT  740.78 11.12 742.98 1353.87 ;
        RECT  665.18 11.12 667.38 1353.87 ;
        RECT  589.58 11.12 591.78 1353.87 ;
        RECT  513.98 11.12 516.18 1353.87 ;
        RECT  438.38 11.12 440.58 1353.87 ;
        RECT  362.78 11.12 364.98 1353.87 ;
        RECT  287.18 11.12 289.38 1353.87 ;
        RECT  211.58 11.12 213.78 1353.87 ;
        RECT  135.98 11.12 138.18 1353.87 ;
        RECT  60.38 11.12 62.58 1353.87 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0.000 0.000 4721.760 1364.580 ;
    LAYER Metal2 ;
     RECT  0.000 0.000 4721.760 1364.580 ;
    LAYER Metal3 ;
     RECT  0.000 0.000 4721.760 1364.580 ;
    LAYER Metal4 ;
     RECT  0.000 0.000 4721.760 1364.580 ;
    LAYER Metal5 ;
     RECT  0.000 0.000 4721.760 1364.580 ;
  END
END cte_top
END LIBRARY
