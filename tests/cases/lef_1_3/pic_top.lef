VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pic_top
  FOREIGN pic_top 0 0 ;
  CLASS BLOCK ;
  SIZE 3195.36 BY 1081.08 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 860.48 0.72 860.68 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 785.72 0.72 785.92 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 784.04 0.72 784.24 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 780.68 0.72 780.88 ;
    END
  END apb_paddr[12]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 848.72 0.72 848.92 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 786.56 0.72 786.76 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 784.88 0.72 785.08 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 782.36 0.72 782.56 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 788.24 0.72 788.44 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 791.6 0.72 791.8 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 790.76 0.72 790.96 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 795.8 0.72 796 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 787.4 0.72 787.6 ;
    END
  END apb_paddr[9]
  PIN apb_pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 761.36 0.72 761.56 ;
    END
  END apb_pclk
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 764.72 0.72 764.92 ;
    END
  END apb_penable
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 747.92 0.72 748.12 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 748.76 0.72 748.96 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 762.2 0.72 762.4 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 777.32 0.72 777.52 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 768.08 0.72 768.28 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 775.64 0.72 775.84 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.88 0.72 764.08 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 778.16 0.72 778.36 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.12 0.72 773.32 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 766.4 0.72 766.6 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 755.48 0.72 755.68 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 754.64 0.72 754.84 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 789.92 0.72 790.12 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 779 0.72 779.2 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 763.04 0.72 763.24 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 816.8 0.72 817 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 815.96 0.72 816.16 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 812.6 0.72 812.8 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 806.72 0.72 806.92 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 813.44 0.72 813.64 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 815.12 0.72 815.32 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 814.28 0.72 814.48 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 758.84 0.72 759.04 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 807.56 0.72 807.76 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 783.2 0.72 783.4 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 758 0.72 758.2 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 752.12 0.72 752.32 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 751.28 0.72 751.48 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 747.08 0.72 747.28 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 749.6 0.72 749.8 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 753.8 0.72 754 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 750.44 0.72 750.64 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 767.24 0.72 767.44 ;
    END
  END apb_pready
  PIN apb_presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 725.24 0.72 725.44 ;
    END
  END apb_presetn
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 759.68 0.72 759.88 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 765.56 0.72 765.76 ;
    END
  END apb_pslverr
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 773.96 0.72 774.16 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 824.36 0.72 824.56 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 825.2 0.72 825.4 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 849.56 0.72 849.76 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 859.64 0.72 859.84 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 854.6 0.72 854.8 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 855.44 0.72 855.64 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 851.24 0.72 851.44 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 852.92 0.72 853.12 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 852.08 0.72 852.28 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 853.76 0.72 853.96 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 774.8 0.72 775 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 857.96 0.72 858.16 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 858.8 0.72 859 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 856.28 0.72 856.48 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 857.12 0.72 857.32 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 850.4 0.72 850.6 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 836.96 0.72 837.16 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 841.16 0.72 841.36 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 839.48 0.72 839.68 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 808.4 0.72 808.6 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 810.08 0.72 810.28 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 805.88 0.72 806.08 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 803.36 0.72 803.56 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 799.16 0.72 799.36 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 796.64 0.72 796.84 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 809.24 0.72 809.44 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 798.32 0.72 798.52 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 810.92 0.72 811.12 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 811.76 0.72 811.96 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 800 0.72 800.2 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 823.52 0.72 823.72 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 772.28 0.72 772.48 ;
    END
  END apb_pwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 847.88 0.72 848.08 ;
    END
  END clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 745.4 0.72 745.6 ;
    END
  END irq
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 571.52 0.72 571.72 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 847.04 0.72 847.24 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 826.88 0.72 827.08 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 834.44 0.72 834.64 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 861.32 0.72 861.52 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 846.2 0.72 846.4 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 865.52 0.72 865.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 864.68 0.72 864.88 ;
    END
  END scan_in[5]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 826.04 0.72 826.24 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 833.6 0.72 833.8 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 862.16 0.72 862.36 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 845.36 0.72 845.56 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 863 0.72 863.2 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 863.84 0.72 864.04 ;
    END
  END scan_out[5]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1628.54 1080.36 1628.74 1081.08 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1596.86 1080.36 1597.06 1081.08 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1597.82 1080.36 1598.02 1081.08 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1598.78 1080.36 1598.98 1081.08 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1599.74 1080.36 1599.94 1081.08 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1600.7 1080.36 1600.9 1081.08 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1601.66 1080.36 1601.86 1081.08 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1602.62 1080.36 1602.82 1081.08 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1603.58 1080.36 1603.78 1081.08 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1604.54 1080.36 1604.74 1081.08 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1605.5 1080.36 1605.7 1081.08 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1606.46 1080.36 1606.66 1081.08 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1607.42 1080.36 1607.62 1081.08 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1608.38 1080.36 1608.58 1081.08 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1609.34 1080.36 1609.54 1081.08 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1610.3 1080.36 1610.5 1081.08 ;
    END
  END smp_data[23]
  PIN smp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1611.26 1080.36 1611.46 1081.08 ;
    END
  END smp_data[24]
  PIN smp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1612.22 1080.36 1612.42 1081.08 ;
    END
  END smp_data[25]
  PIN smp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1613.18 1080.36 1613.38 1081.08 ;
    END
  END smp_data[26]
  PIN smp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1614.14 1080.36 1614.34 1081.08 ;
    END
  END smp_data[27]
  PIN smp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1615.1 1080.36 1615.3 1081.08 ;
    END
  END smp_data[28]
  PIN smp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1616.06 1080.36 1616.26 1081.08 ;
    END
  END smp_data[29]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1617.02 1080.36 1617.22 1081.08 ;
    END
  END smp_data[2]
  PIN smp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1617.98 1080.36 1618.18 1081.08 ;
    END
  END smp_data[30]
  PIN smp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1618.94 1080.36 1619.14 1081.08 ;
    END
  END smp_data[31]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1619.9 1080.36 1620.1 1081.08 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1620.86 1080.36 1621.06 1081.08 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1621.82 1080.36 1622.02 1081.08 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1622.78 1080.36 1622.98 1081.08 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1623.74 1080.36 1623.94 1081.08 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1624.7 1080.36 1624.9 1081.08 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1625.66 1080.36 1625.86 1081.08 ;
    END
  END smp_data[9]
  PIN smp_pnroll
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1626.62 1080.36 1626.82 1081.08 ;
    END
  END smp_pnroll
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1627.58 1080.36 1627.78 1081.08 ;
    END
  END smp_valid
  PIN soft_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2682.62 0 2682.82 0.72 ;
    END
  END soft_data[0]
  PIN soft_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2670.14 0 2670.34 0.72 ;
    END
  END soft_data[10]
  PIN soft_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2672.06 0 2672.26 0.72 ;
    END
  END soft_data[11]
  PIN soft_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2639.42 0 2639.62 0.72 ;
    END
  END soft_data[12]
  PIN soft_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2620.22 0 2620.42 0.72 ;
    END
  END soft_data[13]
  PIN soft_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2671.1 0 2671.3 0.72 ;
    END
  END soft_data[14]
  PIN soft_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2645.18 0 2645.38 0.72 ;
    END
  END soft_data[15]
  PIN soft_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2625.98 0 2626.18 0.72 ;
    END
  END soft_data[16]
  PIN soft_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2653.82 0 2654.02 0.72 ;
    END
  END soft_data[17]
  PIN soft_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2678.78 0 2678.98 0.72 ;
    END
  END soft_data[18]
  PIN soft_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2622.14 0 2622.34 0.72 ;
    END
  END soft_data[19]
  PIN soft_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2654.78 0 2654.98 0.72 ;
    END
  END soft_data[1]
  PIN soft_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2631.74 0 2631.94 0.72 ;
    END
  END soft_data[20]
  PIN soft_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2673.02 0 2673.22 0.72 ;
    END
  END soft_data[21]
  PIN soft_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2655.74 0 2655.94 0.72 ;
    END
  END soft_data[22]
  PIN soft_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2643.26 0 2643.46 0.72 ;
    END
  END soft_data[23]
  PIN soft_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2673.98 0 2674.18 0.72 ;
    END
  END soft_data[24]
  PIN soft_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2674.94 0 2675.14 0.72 ;
    END
  END soft_data[25]
  PIN soft_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2625.02 0 2625.22 0.72 ;
    END
  END soft_data[26]
  PIN soft_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2628.86 0 2629.06 0.72 ;
    END
  END soft_data[27]
  PIN soft_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2657.66 0 2657.86 0.72 ;
    END
  END soft_data[28]
  PIN soft_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2652.86 0 2653.06 0.72 ;
    END
  END soft_data[29]
  PIN soft_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2679.74 0 2679.94 0.72 ;
    END
  END soft_data[2]
  PIN soft_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2658.62 0 2658.82 0.72 ;
    END
  END soft_data[30]
  PIN soft_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2624.06 0 2624.26 0.72 ;
    END
  END soft_data[31]
  PIN soft_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2681.66 0 2681.86 0.72 ;
    END
  END soft_data[32]
  PIN soft_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2659.58 0 2659.78 0.72 ;
    END
  END soft_data[33]
  PIN soft_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2647.1 0 2647.3 0.72 ;
    END
  END soft_data[34]
  PIN soft_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2641.34 0 2641.54 0.72 ;
    END
  END soft_data[35]
  PIN soft_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2660.54 0 2660.74 0.72 ;
    END
  END soft_data[36]
  PIN soft_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2633.66 0 2633.86 0.72 ;
    END
  END soft_data[37]
  PIN soft_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2634.62 0 2634.82 0.72 ;
    END
  END soft_data[38]
  PIN soft_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2661.5 0 2661.7 0.72 ;
    END
  END soft_data[39]
  PIN soft_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2649.02 0 2649.22 0.72 ;
    END
  END soft_data[3]
  PIN soft_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2637.5 0 2637.7 0.72 ;
    END
  END soft_data[40]
  PIN soft_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2662.46 0 2662.66 0.72 ;
    END
  END soft_data[41]
  PIN soft_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2651.9 0 2652.1 0.72 ;
    END
  END soft_data[42]
  PIN soft_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2667.26 0 2667.46 0.72 ;
    END
  END soft_data[43]
  PIN soft_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2663.42 0 2663.62 0.72 ;
    END
  END soft_data[44]
  PIN soft_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2675.9 0 2676.1 0.72 ;
    END
  END soft_data[45]
  PIN soft_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2626.94 0 2627.14 0.72 ;
    END
  END soft_data[46]
  PIN soft_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2664.38 0 2664.58 0.72 ;
    END
  END soft_data[47]
  PIN soft_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2638.46 0 2638.66 0.72 ;
    END
  END soft_data[48]
  PIN soft_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2640.38 0 2640.58 0.72 ;
    END
  END soft_data[49]
  PIN soft_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2630.78 0 2630.98 0.72 ;
    END
  END soft_data[4]
  PIN soft_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2665.34 0 2665.54 0.72 ;
    END
  END soft_data[50]
  PIN soft_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2668.22 0 2668.42 0.72 ;
    END
  END soft_data[51]
  PIN soft_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2648.06 0 2648.26 0.72 ;
    END
  END soft_data[52]
  PIN soft_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2676.86 0 2677.06 0.72 ;
    END
  END soft_data[53]
  PIN soft_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2666.3 0 2666.5 0.72 ;
    END
  END soft_data[54]
  PIN soft_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2635.58 0 2635.78 0.72 ;
    END
  END soft_data[55]
  PIN soft_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2644.22 0 2644.42 0.72 ;
    END
  END soft_data[56]
  PIN soft_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2629.82 0 2630.02 0.72 ;
    END
  END soft_data[57]
  PIN soft_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2680.7 0 2680.9 0.72 ;
    END
  END soft_data[58]
  PIN soft_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2621.18 0 2621.38 0.72 ;
    END
  END soft_data[59]
  PIN soft_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2646.14 0 2646.34 0.72 ;
    END
  END soft_data[5]
  PIN soft_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2642.3 0 2642.5 0.72 ;
    END
  END soft_data[60]
  PIN soft_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2677.82 0 2678.02 0.72 ;
    END
  END soft_data[61]
  PIN soft_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2636.54 0 2636.74 0.72 ;
    END
  END soft_data[62]
  PIN soft_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2656.7 0 2656.9 0.72 ;
    END
  END soft_data[63]
  PIN soft_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2623.1 0 2623.3 0.72 ;
    END
  END soft_data[6]
  PIN soft_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2669.18 0 2669.38 0.72 ;
    END
  END soft_data[7]
  PIN soft_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2632.7 0 2632.9 0.72 ;
    END
  END soft_data[8]
  PIN soft_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2649.98 0 2650.18 0.72 ;
    END
  END soft_data[9]
  PIN soft_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2627.9 0 2628.1 0.72 ;
    END
  END soft_ready
  PIN soft_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  2650.94 0 2651.14 0.72 ;
    END
  END soft_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 697.52 0.72 697.72 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3120.08 10.71 3123.28 1070.37 ;
        RECT  3044.48 10.71 3047.68 1070.37 ;
        RECT  2968.88 10.71 2972.08 1070.37 ;
        RECT  2893.28 10.71 2896.48 1070.37 ;
        RECT  2817.68 10.71 2820.88 1070.37 ;
        RECT  2742.08 10.71 2745.28 1070.37 ;
        RECT  2666.48 10.71 2669.68 1070.37 ;
        RECT  2590.88 11.12 2594.08 1070.37 ;
        RECT  2515.28 11.12 2518.48 1070.37 ;
        RECT  2439.68 11.12 2442.88 1069.96 ;
        RECT  2364.08 11.12 2367.28 1069.96 ;
        RECT  2288.48 11.12 2291.68 1069.96 ;
        RECT  2212.88 11.12 2216.08 1069.96 ;
        RECT  2137.28 11.12 2140.48 1069.96 ;
        RECT  2061.68 11.12 2064.88 1069.96 ;
        RECT  1986.08 11.12 1989.28 1069.96 ;
        RECT  1910.48 11.12 1913.68 1069.96 ;
        RECT  1834.88 11.12 1838.08 1069.96 ;
        RECT  1759.28 11.12 1762.48 1069.96 ;
        RECT  1683.68 11.12 1686.88 1070.37 ;
        RECT  1608.08 11.12 1611.28 1070.37 ;
        RECT  1532.48 11.12 1535.68 1069.96 ;
        RECT  1456.88 11.12 1460.08 1069.96 ;
        RECT  1381.28 11.12 1384.48 1069.96 ;
        RECT  1305.68 11.12 1308.88 1069.96 ;
        RECT  1230.08 11.12 1233.28 1069.96 ;
        RECT  1154.48 11.12 1157.68 1069.96 ;
        RECT  1078.88 11.12 1082.08 1069.96 ;
        RECT  1003.28 11.12 1006.48 1069.96 ;
        RECT  927.68 11.12 930.88 1069.96 ;
        RECT  852.08 11.12 855.28 1069.96 ;
        RECT  776.48 11.12 779.68 1069.96 ;
        RECT  700.88 11.12 704.08 1069.96 ;
        RECT  625.28 11.12 628.48 1069.96 ;
        RECT  549.68 11.12 552.88 1069.96 ;
        RECT  474.08 11.12 477.28 1069.96 ;
        RECT  398.48 11.12 401.68 1069.96 ;
        RECT  322.88 11.12 326.08 1069.96 ;
        RECT  247.28 11.12 250.48 1069.96 ;
        RECT  171.68 11.12 174.88 1069.96 ;
        RECT  96.08 11.12 99.28 1069.96 ;
        RECT  20.48 11.12 23.68 1069.96 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3126.48 11.12 3129.68 1069.96 ;
        RECT  3050.88 11.12 3054.08 1069.96 ;
        RECT  2975.28 11.12 2978.48 1069.96 ;
        RECT  2899.68 11.12 2902.88 1069.96 ;
        RECT  2824.08 11.12 2827.28 1069.96 ;
        RECT  2748.48 11.12 2751.68 1069.96 ;
        RECT  2672.88 11.12 2676.08 1069.96 ;
        RECT  2597.28 11.12 2600.48 1069.96 ;
        RECT  2521.68 11.12 2524.88 1069.96 ;
        RECT  2446.08 11.12 2449.28 1069.96 ;
        RECT  2370.48 11.12 2373.68 1069.96 ;
        RECT  2294.88 11.12 2298.08 1069.96 ;
        RECT  2219.28 11.12 2222.48 1069.96 ;
        RECT  2143.68 11.12 2146.88 1069.96 ;
        RECT  2068.08 11.12 2071.28 1069.96 ;
        RECT  1992.48 11.12 1995.68 1069.96 ;
        RECT  1916.88 11.12 1920.08 1069.96 ;
        RECT  1841.28 11.12 1844.48 1069.96 ;
        RECT  1765.68 11.12 1768.88 1069.96 ;
        RECT  1690.08 11.12 1693.28 1069.96 ;
        RECT  1614.48 11.12 1617.68 1069.96 ;
        RECT  1538.88 11.12 1542.08 1069.96 ;
        RECT  1463.28 11.12 1466.48 1069.96 ;
        RECT  1387.68 11.12 1390.88 1069.96 ;
        RECT  1312.08 11.12 1315.28 1069.96 ;
        RECT  1236.48 11.12 1239.68 1069.96 ;
        RECT  1160.88 11.12 1164.08 1069.96 ;
        RECT  1085.28 11.12 1088.48 1069.96 ;
        RECT  1009.68 11.12 1012.88 1069.96 ;
        RECT  934.08 11.12 937.28 1069.96 ;
        RECT  858.48 11.12 861.68 1069.96 ;
        RECT  782.88 11.12 786.08 1069.96 ;
        RECT  707.28 11.12 710.48 1069.96 ;
        RECT  631.68 11.12 634.88 1069.96 ;
        RECT  556.08 11.12 559.28 1069.96 ;
        RECT  480.48 11.12 483.68 1069.96 ;
        RECT  404.88 11.12 408.08 1069.96 ;
        RECT  329.28 11.12 332.48 1069.96 ;
        RECT  253.68 11.12 256.88 1069.96 ;
        RECT  178.08 11.12 181.28 1069.96 ;
        RECT  102.48 11.12 105.68 1069.96 ;
        RECT  26.88 11.12 30.08 1069.96 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 3195.360 1081.080 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 3195.360 1081.080 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 3195.360 1081.080 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 3195.360 1081.080 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 3195.360 1081.080 ;
  END
END pic_top
END LIBRARY
