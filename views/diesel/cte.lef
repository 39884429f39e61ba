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
        RECT  1846.46 1363.86 1846.66 1364.58 ;
    END
  END crank_data[0]
  PIN crank_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1994.3 1363.86 1994.5 1364.58 ;
    END
  END crank_data[10]
  PIN crank_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1816.7 1363.86 1816.9 1364.58 ;
    END
  END crank_data[11]
  PIN crank_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1831.1 1363.86 1831.3 1364.58 ;
    END
  END crank_data[12]
  PIN crank_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1812.86 1363.86 1813.06 1364.58 ;
    END
  END crank_data[13]
  PIN crank_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1811.9 1363.86 1812.1 1364.58 ;
    END
  END crank_data[14]
  PIN crank_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1833.02 1363.86 1833.22 1364.58 ;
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
        RECT  2017.34 1363.86 2017.54 1364.58 ;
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
        RECT  2005.82 1363.86 2006.02 1364.58 ;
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
        RECT  1928.06 1363.86 1928.26 1364.58 ;
    END
  END crank_data[3]
  PIN crank_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1995.26 1363.86 1995.46 1364.58 ;
    END
  END crank_data[4]
  PIN crank_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1824.38 1363.86 1824.58 1364.58 ;
    END
  END crank_data[5]
  PIN crank_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2016.38 1363.86 2016.58 1364.58 ;
    END
  END crank_data[6]
  PIN crank_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1897.34 1363.86 1897.54 1364.58 ;
    END
  END crank_data[7]
  PIN crank_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1845.5 1363.86 1845.7 1364.58 ;
    END
  END crank_data[8]
  PIN crank_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1899.26 1363.86 1899.46 1364.58 ;
    END
  END crank_data[9]
  PIN crank_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1858.94 1363.86 1859.14 1364.58 ;
    END
  END crank_ready
  PIN crank_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1860.86 1363.86 1861.06 1364.58 ;
    END
  END crank_valid
  PIN event_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  273.02 1363.86 273.22 1364.58 ;
    END
  END event_data[0]
  PIN event_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  340.22 1363.86 340.42 1364.58 ;
    END
  END event_data[10]
  PIN event_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  169.34 1363.86 169.54 1364.58 ;
    END
  END event_data[11]
  PIN event_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  168.38 1363.86 168.58 1364.58 ;
    END
  END event_data[12]
  PIN event_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  256.7 1363.86 256.9 1364.58 ;
    END
  END event_data[13]
  PIN event_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  478.46 1363.86 478.66 1364.58 ;
    END
  END event_data[14]
  PIN event_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  381.5 1363.86 381.7 1364.58 ;
    END
  END event_data[15]
  PIN event_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  167.42 1363.86 167.62 1364.58 ;
    END
  END event_data[16]
  PIN event_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  605.18 1363.86 605.38 1364.58 ;
    END
  END event_data[17]
  PIN event_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  249.02 1363.86 249.22 1364.58 ;
    END
  END event_data[18]
  PIN event_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  556.22 1363.86 556.42 1364.58 ;
    END
  END event_data[19]
  PIN event_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  203.9 1363.86 204.1 1364.58 ;
    END
  END event_data[1]
  PIN event_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  277.82 1363.86 278.02 1364.58 ;
    END
  END event_data[20]
  PIN event_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  657.02 1363.86 657.22 1364.58 ;
    END
  END event_data[21]
  PIN event_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  617.66 1363.86 617.86 1364.58 ;
    END
  END event_data[22]
  PIN event_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  403.58 1363.86 403.78 1364.58 ;
    END
  END event_data[23]
  PIN event_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  241.34 1363.86 241.54 1364.58 ;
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
        RECT  1778.3 1363.86 1778.5 1364.58 ;
    END
  END event_data[27]
  PIN event_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  319.1 1363.86 319.3 1364.58 ;
    END
  END event_data[28]
  PIN event_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  310.46 1363.86 310.66 1364.58 ;
    END
  END event_data[29]
  PIN event_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  234.62 1363.86 234.82 1364.58 ;
    END
  END event_data[2]
  PIN event_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  331.58 1363.86 331.78 1364.58 ;
    END
  END event_data[30]
  PIN event_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  328.7 1363.86 328.9 1364.58 ;
    END
  END event_data[31]
  PIN event_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  216.38 1363.86 216.58 1364.58 ;
    END
  END event_data[3]
  PIN event_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  309.5 1363.86 309.7 1364.58 ;
    END
  END event_data[4]
  PIN event_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  175.1 1363.86 175.3 1364.58 ;
    END
  END event_data[5]
  PIN event_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  210.62 1363.86 210.82 1364.58 ;
    END
  END event_data[6]
  PIN event_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  250.94 1363.86 251.14 1364.58 ;
    END
  END event_data[7]
  PIN event_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  261.5 1363.86 261.7 1364.58 ;
    END
  END event_data[8]
  PIN event_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  170.3 1363.86 170.5 1364.58 ;
    END
  END event_data[9]
  PIN event_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1786.94 1363.86 1787.14 1364.58 ;
    END
  END event_ready
  PIN event_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1785.02 1363.86 1785.22 1364.58 ;
    END
  END event_valid
  PIN host_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 783.2 0.72 783.4 ;
    END
  END host_clk
  PIN host_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 656.36 0.72 656.56 ;
    END
  END host_rst_n
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 666.44 0.72 666.64 ;
    END
  END reg_ack
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 678.2 0.72 678.4 ;
    END
  END reg_addr[0]
  PIN reg_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 684.08 0.72 684.28 ;
    END
  END reg_addr[10]
  PIN reg_addr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 676.52 0.72 676.72 ;
    END
  END reg_addr[11]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 681.56 0.72 681.76 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 679.04 0.72 679.24 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 675.68 0.72 675.88 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.08 0.72 663.28 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 668.12 0.72 668.32 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 680.72 0.72 680.92 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 670.64 0.72 670.84 ;
    END
  END reg_addr[7]
  PIN reg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 682.4 0.72 682.6 ;
    END
  END reg_addr[8]
  PIN reg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 668.96 0.72 669.16 ;
    END
  END reg_addr[9]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 765.56 0.72 765.76 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 711.8 0.72 712 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 722.72 0.72 722.92 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 728.6 0.72 728.8 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.88 0.72 764.08 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 741.2 0.72 741.4 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 782.36 0.72 782.56 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 729.44 0.72 729.64 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 723.56 0.72 723.76 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 725.24 0.72 725.44 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 750.44 0.72 750.64 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 749.6 0.72 749.8 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 714.32 0.72 714.52 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 735.32 0.72 735.52 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 781.52 0.72 781.72 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 689.96 0.72 690.16 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 727.76 0.72 727.96 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 742.04 0.72 742.24 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 767.24 0.72 767.44 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 756.32 0.72 756.52 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 780.68 0.72 780.88 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 774.8 0.72 775 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 713.48 0.72 713.68 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 742.88 0.72 743.08 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 779.84 0.72 780.04 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 689.12 0.72 689.32 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 721.04 0.72 721.24 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 724.4 0.72 724.6 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 720.2 0.72 720.4 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 726.92 0.72 727.12 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 710.96 0.72 711.16 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.96 0.72 774.16 ;
    END
  END reg_rdata[9]
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 662.24 0.72 662.44 ;
    END
  END reg_req
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 669.8 0.72 670 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 674 0.72 674.2 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 673.16 0.72 673.36 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 647.96 0.72 648.16 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.92 0.72 643.12 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.92 0.72 664.12 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.08 0.72 642.28 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 649.64 0.72 649.84 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 653 0.72 653.2 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 654.68 0.72 654.88 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 636.2 0.72 636.4 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 637.04 0.72 637.24 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 645.44 0.72 645.64 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 648.8 0.72 649 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 638.72 0.72 638.92 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 664.76 0.72 664.96 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 650.48 0.72 650.68 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 643.76 0.72 643.96 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 652.16 0.72 652.36 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 641.24 0.72 641.44 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 644.6 0.72 644.8 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 647.12 0.72 647.32 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 679.88 0.72 680.08 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.56 0.72 639.76 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 640.4 0.72 640.6 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 672.32 0.72 672.52 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 657.2 0.72 657.4 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 646.28 0.72 646.48 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 637.88 0.72 638.08 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 665.6 0.72 665.8 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 671.48 0.72 671.68 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 674.84 0.72 675.04 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 677.36 0.72 677.56 ;
    END
  END reg_write
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1624.7 0 1624.9 0.72 ;
    END
  END result_data[0]
  PIN result_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1635.26 0 1635.46 0.72 ;
    END
  END result_data[10]
  PIN result_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1553.66 0 1553.86 0.72 ;
    END
  END result_data[11]
  PIN result_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1592.06 0 1592.26 0.72 ;
    END
  END result_data[12]
  PIN result_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1504.7 0 1504.9 0.72 ;
    END
  END result_data[13]
  PIN result_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1383.74 0 1383.94 0.72 ;
    END
  END result_data[14]
  PIN result_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1753.34 0 1753.54 0.72 ;
    END
  END result_data[15]
  PIN result_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1690.94 0 1691.14 0.72 ;
    END
  END result_data[16]
  PIN result_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1545.98 0 1546.18 0.72 ;
    END
  END result_data[17]
  PIN result_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1779.26 0 1779.46 0.72 ;
    END
  END result_data[18]
  PIN result_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1818.62 0 1818.82 0.72 ;
    END
  END result_data[19]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1619.9 0 1620.1 0.72 ;
    END
  END result_data[1]
  PIN result_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1712.06 0 1712.26 0.72 ;
    END
  END result_data[20]
  PIN result_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1666.94 0 1667.14 0.72 ;
    END
  END result_data[21]
  PIN result_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1648.7 0 1648.9 0.72 ;
    END
  END result_data[22]
  PIN result_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1725.5 0 1725.7 0.72 ;
    END
  END result_data[23]
  PIN result_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1844.54 0 1844.74 0.72 ;
    END
  END result_data[24]
  PIN result_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1676.54 0 1676.74 0.72 ;
    END
  END result_data[25]
  PIN result_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1784.06 0 1784.26 0.72 ;
    END
  END result_data[26]
  PIN result_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1579.58 0 1579.78 0.72 ;
    END
  END result_data[27]
  PIN result_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1472.06 0 1472.26 0.72 ;
    END
  END result_data[28]
  PIN result_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1508.54 0 1508.74 0.72 ;
    END
  END result_data[29]
  PIN result_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1810.94 0 1811.14 0.72 ;
    END
  END result_data[2]
  PIN result_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1522.94 0 1523.14 0.72 ;
    END
  END result_data[30]
  PIN result_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1461.5 0 1461.7 0.72 ;
    END
  END result_data[31]
  PIN result_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1904.06 0 1904.26 0.72 ;
    END
  END result_data[32]
  PIN result_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1647.74 0 1647.94 0.72 ;
    END
  END result_data[33]
  PIN result_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1865.66 0 1865.86 0.72 ;
    END
  END result_data[34]
  PIN result_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1492.22 0 1492.42 0.72 ;
    END
  END result_data[35]
  PIN result_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1775.42 0 1775.62 0.72 ;
    END
  END result_data[36]
  PIN result_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1580.54 0 1580.74 0.72 ;
    END
  END result_data[37]
  PIN result_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1799.42 0 1799.62 0.72 ;
    END
  END result_data[38]
  PIN result_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1633.34 0 1633.54 0.72 ;
    END
  END result_data[39]
  PIN result_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1678.46 0 1678.66 0.72 ;
    END
  END result_data[3]
  PIN result_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1655.42 0 1655.62 0.72 ;
    END
  END result_data[40]
  PIN result_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1523.9 0 1524.1 0.72 ;
    END
  END result_data[41]
  PIN result_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1652.54 0 1652.74 0.72 ;
    END
  END result_data[42]
  PIN result_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1462.46 0 1462.66 0.72 ;
    END
  END result_data[43]
  PIN result_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1469.18 0 1469.38 0.72 ;
    END
  END result_data[44]
  PIN result_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1381.82 0 1382.02 0.72 ;
    END
  END result_data[45]
  PIN result_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1763.9 0 1764.1 0.72 ;
    END
  END result_data[46]
  PIN result_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1917.5 0 1917.7 0.72 ;
    END
  END result_data[47]
  PIN result_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1915.58 0 1915.78 0.72 ;
    END
  END result_data[48]
  PIN result_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1552.7 0 1552.9 0.72 ;
    END
  END result_data[49]
  PIN result_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1443.26 0 1443.46 0.72 ;
    END
  END result_data[4]
  PIN result_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1602.62 0 1602.82 0.72 ;
    END
  END result_data[50]
  PIN result_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1722.62 0 1722.82 0.72 ;
    END
  END result_data[51]
  PIN result_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1529.66 0 1529.86 0.72 ;
    END
  END result_data[52]
  PIN result_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1918.46 0 1918.66 0.72 ;
    END
  END result_data[53]
  PIN result_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1864.7 0 1864.9 0.72 ;
    END
  END result_data[54]
  PIN result_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1632.38 0 1632.58 0.72 ;
    END
  END result_data[55]
  PIN result_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1919.42 0 1919.62 0.72 ;
    END
  END result_data[56]
  PIN result_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1829.18 0 1829.38 0.72 ;
    END
  END result_data[57]
  PIN result_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1834.94 0 1835.14 0.72 ;
    END
  END result_data[58]
  PIN result_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1828.22 0 1828.42 0.72 ;
    END
  END result_data[59]
  PIN result_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1634.3 0 1634.5 0.72 ;
    END
  END result_data[5]
  PIN result_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1497.02 0 1497.22 0.72 ;
    END
  END result_data[60]
  PIN result_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1767.74 0 1767.94 0.72 ;
    END
  END result_data[61]
  PIN result_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1714.94 0 1715.14 0.72 ;
    END
  END result_data[62]
  PIN result_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1565.18 0 1565.38 0.72 ;
    END
  END result_data[63]
  PIN result_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1859.9 0 1860.1 0.72 ;
    END
  END result_data[6]
  PIN result_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1697.66 0 1697.86 0.72 ;
    END
  END result_data[7]
  PIN result_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1737.98 0 1738.18 0.72 ;
    END
  END result_data[8]
  PIN result_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1442.3 0 1442.5 0.72 ;
    END
  END result_data[9]
  PIN result_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1582.46 0 1582.66 0.72 ;
    END
  END result_ready
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1570.94 0 1571.14 0.72 ;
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
        RECT  0 1348.52 0.72 1348.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 201.08 0.72 201.28 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 410.24 0.72 410.44 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 500.96 0.72 501.16 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 731.12 0.72 731.32 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 889.04 0.72 889.24 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1061.24 0.72 1061.44 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1216.64 0.72 1216.84 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 683.24 0.72 683.44 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 157.4 0.72 157.6 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 313.64 0.72 313.84 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 438.8 0.72 439 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 595.04 0.72 595.24 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 846.2 0.72 846.4 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 973.88 0.72 974.08 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1112.48 0.72 1112.68 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 658.04 0.72 658.24 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 658.88 0.72 659.08 ;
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
