# Abstract of the volans_chip die, written by flow/views/abstract.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO volans_chip
  CLASS BLOCK ;
  ORIGIN 0.000 0.000 ;
  FOREIGN volans_chip 0 0 ;
  SIZE 2541.000 BY 2843.000 ;
  SYMMETRY X Y ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1181.000 2703.000 1251.000 2773.000 ;
    END
  END clk_core
  PIN host_irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1805.000 70.000 1875.000 140.000 ;
    END
  END host_irq
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 349.000 70.000 419.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 973.000 70.000 1043.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1389.000 70.000 1459.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2013.000 70.000 2083.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 485.000 140.000 555.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 485.000 2471.000 555.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1565.000 140.000 1635.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 1925.000 2471.000 1995.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 2405.000 2471.000 2475.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 765.000 2703.000 835.000 2773.000 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 453.000 70.000 523.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1077.000 70.000 1147.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1493.000 70.000 1563.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2117.000 70.000 2187.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 365.000 140.000 435.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 365.000 2471.000 435.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 1085.000 2471.000 1155.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1325.000 140.000 1395.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 2285.000 2471.000 2355.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 2405.000 140.000 2475.000 ;
    END
  END IOVSS
  PIN pps_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 2165.000 2471.000 2235.000 ;
    END
  END pps_out
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 557.000 70.000 627.000 140.000 ;
    END
  END rst_n
  PIN scan_clk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 869.000 2703.000 939.000 2773.000 ;
    END
  END scan_clk0
  PIN scan_clk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 973.000 2703.000 1043.000 2773.000 ;
    END
  END scan_clk1
  PIN scan_clk2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1389.000 2703.000 1459.000 2773.000 ;
    END
  END scan_clk2
  PIN scan_clk3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1493.000 2703.000 1563.000 2773.000 ;
    END
  END scan_clk3
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1701.000 2703.000 1771.000 2773.000 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 349.000 2703.000 419.000 2773.000 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 453.000 2703.000 523.000 2773.000 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 557.000 2703.000 627.000 2773.000 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 661.000 2703.000 731.000 2773.000 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1805.000 2703.000 1875.000 2773.000 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1909.000 2703.000 1979.000 2773.000 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2013.000 2703.000 2083.000 2773.000 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2117.000 2703.000 2187.000 2773.000 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 1685.000 2471.000 1755.000 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 1565.000 2471.000 1635.000 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 1445.000 2471.000 1515.000 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 1325.000 2471.000 1395.000 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 965.000 2471.000 1035.000 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 845.000 2471.000 915.000 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 725.000 2471.000 795.000 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 605.000 2471.000 675.000 ;
    END
  END scan_out[7]
  PIN smp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1445.000 140.000 1515.000 ;
    END
  END smp_clk
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 605.000 140.000 675.000 ;
    END
  END smp_data[0]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 725.000 140.000 795.000 ;
    END
  END smp_data[1]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1085.000 140.000 1155.000 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1205.000 140.000 1275.000 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1685.000 140.000 1755.000 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1805.000 140.000 1875.000 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 2165.000 140.000 2235.000 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 2285.000 140.000 2355.000 ;
    END
  END smp_data[7]
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1181.000 70.000 1251.000 140.000 ;
    END
  END spi_cs_n
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1597.000 70.000 1667.000 140.000 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1285.000 70.000 1355.000 140.000 ;
    END
  END spi_mosi
  PIN spi_sclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 765.000 70.000 835.000 140.000 ;
    END
  END spi_sclk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 1597.000 2703.000 1667.000 2773.000 ;
    END
  END test_mode
  PIN tp_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 2045.000 2471.000 2115.000 ;
    END
  END tp_out
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 661.000 70.000 731.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1701.000 70.000 1771.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 965.000 140.000 1035.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 1805.000 2471.000 1875.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 2045.000 140.000 2115.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1077.000 2703.000 1147.000 2773.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 869.000 70.000 939.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1909.000 70.000 1979.000 140.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 845.000 140.000 915.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 2401.000 1205.000 2471.000 1275.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 70.000 1925.000 140.000 1995.000 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 1285.000 2703.000 1355.000 2773.000 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 2541.000 2843.000 ;
    LAYER Metal2 ;
      RECT 0.000 0.000 2541.000 2843.000 ;
    LAYER Metal3 ;
      RECT 0.000 0.000 2541.000 2843.000 ;
    LAYER Metal4 ;
      RECT 0.000 0.000 2541.000 2843.000 ;
    LAYER Metal5 ;
      RECT 0.000 0.000 2541.000 2843.000 ;
    LAYER TopMetal1 ;
      RECT 0.000 0.000 2541.000 2843.000 ;
    LAYER TopMetal2 ;
      RECT 0.000 0.000 2541.000 70.000 ;
      RECT 0.000 70.000 349.000 140.000 ;
      RECT 419.000 70.000 453.000 140.000 ;
      RECT 523.000 70.000 557.000 140.000 ;
      RECT 627.000 70.000 661.000 140.000 ;
      RECT 731.000 70.000 765.000 140.000 ;
      RECT 835.000 70.000 869.000 140.000 ;
      RECT 939.000 70.000 973.000 140.000 ;
      RECT 1043.000 70.000 1077.000 140.000 ;
      RECT 1147.000 70.000 1181.000 140.000 ;
      RECT 1251.000 70.000 1285.000 140.000 ;
      RECT 1355.000 70.000 1389.000 140.000 ;
      RECT 1459.000 70.000 1493.000 140.000 ;
      RECT 1563.000 70.000 1597.000 140.000 ;
      RECT 1667.000 70.000 1701.000 140.000 ;
      RECT 1771.000 70.000 1805.000 140.000 ;
      RECT 1875.000 70.000 1909.000 140.000 ;
      RECT 1979.000 70.000 2013.000 140.000 ;
      RECT 2083.000 70.000 2117.000 140.000 ;
      RECT 2187.000 70.000 2541.000 140.000 ;
      RECT 0.000 140.000 2541.000 365.000 ;
      RECT 0.000 365.000 70.000 435.000 ;
      RECT 140.000 365.000 2401.000 435.000 ;
      RECT 2471.000 365.000 2541.000 435.000 ;
      RECT 0.000 435.000 2541.000 485.000 ;
      RECT 0.000 485.000 70.000 555.000 ;
      RECT 140.000 485.000 2401.000 555.000 ;
      RECT 2471.000 485.000 2541.000 555.000 ;
      RECT 0.000 555.000 2541.000 605.000 ;
      RECT 0.000 605.000 70.000 675.000 ;
      RECT 140.000 605.000 2401.000 675.000 ;
      RECT 2471.000 605.000 2541.000 675.000 ;
      RECT 0.000 675.000 2541.000 725.000 ;
      RECT 0.000 725.000 70.000 795.000 ;
      RECT 140.000 725.000 2401.000 795.000 ;
      RECT 2471.000 725.000 2541.000 795.000 ;
      RECT 0.000 795.000 2541.000 845.000 ;
      RECT 0.000 845.000 70.000 915.000 ;
      RECT 140.000 845.000 2401.000 915.000 ;
      RECT 2471.000 845.000 2541.000 915.000 ;
      RECT 0.000 915.000 2541.000 965.000 ;
      RECT 0.000 965.000 70.000 1035.000 ;
      RECT 140.000 965.000 2401.000 1035.000 ;
      RECT 2471.000 965.000 2541.000 1035.000 ;
      RECT 0.000 1035.000 2541.000 1085.000 ;
      RECT 0.000 1085.000 70.000 1155.000 ;
      RECT 140.000 1085.000 2401.000 1155.000 ;
      RECT 2471.000 1085.000 2541.000 1155.000 ;
      RECT 0.000 1155.000 2541.000 1205.000 ;
      RECT 0.000 1205.000 70.000 1275.000 ;
      RECT 140.000 1205.000 2401.000 1275.000 ;
      RECT 2471.000 1205.000 2541.000 1275.000 ;
      RECT 0.000 1275.000 2541.000 1325.000 ;
      RECT 0.000 1325.000 70.000 1395.000 ;
      RECT 140.000 1325.000 2401.000 1395.000 ;
      RECT 2471.000 1325.000 2541.000 1395.000 ;
      RECT 0.000 1395.000 2541.000 1445.000 ;
      RECT 0.000 1445.000 70.000 1515.000 ;
      RECT 140.000 1445.000 2401.000 1515.000 ;
      RECT 2471.000 1445.000 2541.000 1515.000 ;
      RECT 0.000 1515.000 2541.000 1565.000 ;
      RECT 0.000 1565.000 70.000 1635.000 ;
      RECT 140.000 1565.000 2401.000 1635.000 ;
      RECT 2471.000 1565.000 2541.000 1635.000 ;
      RECT 0.000 1635.000 2541.000 1685.000 ;
      RECT 0.000 1685.000 70.000 1755.000 ;
      RECT 140.000 1685.000 2401.000 1755.000 ;
      RECT 2471.000 1685.000 2541.000 1755.000 ;
      RECT 0.000 1755.000 2541.000 1805.000 ;
      RECT 0.000 1805.000 70.000 1875.000 ;
      RECT 140.000 1805.000 2401.000 1875.000 ;
      RECT 2471.000 1805.000 2541.000 1875.000 ;
      RECT 0.000 1875.000 2541.000 1925.000 ;
      RECT 0.000 1925.000 70.000 1995.000 ;
      RECT 140.000 1925.000 2401.000 1995.000 ;
      RECT 2471.000 1925.000 2541.000 1995.000 ;
      RECT 0.000 1995.000 2541.000 2045.000 ;
      RECT 0.000 2045.000 70.000 2115.000 ;
      RECT 140.000 2045.000 2401.000 2115.000 ;
      RECT 2471.000 2045.000 2541.000 2115.000 ;
      RECT 0.000 2115.000 2541.000 2165.000 ;
      RECT 0.000 2165.000 70.000 2235.000 ;
      RECT 140.000 2165.000 2401.000 2235.000 ;
      RECT 2471.000 2165.000 2541.000 2235.000 ;
      RECT 0.000 2235.000 2541.000 2285.000 ;
      RECT 0.000 2285.000 70.000 2355.000 ;
      RECT 140.000 2285.000 2401.000 2355.000 ;
      RECT 2471.000 2285.000 2541.000 2355.000 ;
      RECT 0.000 2355.000 2541.000 2405.000 ;
      RECT 0.000 2405.000 70.000 2475.000 ;
      RECT 140.000 2405.000 2401.000 2475.000 ;
      RECT 2471.000 2405.000 2541.000 2475.000 ;
      RECT 0.000 2475.000 2541.000 2703.000 ;
      RECT 0.000 2703.000 349.000 2773.000 ;
      RECT 419.000 2703.000 453.000 2773.000 ;
      RECT 523.000 2703.000 557.000 2773.000 ;
      RECT 627.000 2703.000 661.000 2773.000 ;
      RECT 731.000 2703.000 765.000 2773.000 ;
      RECT 835.000 2703.000 869.000 2773.000 ;
      RECT 939.000 2703.000 973.000 2773.000 ;
      RECT 1043.000 2703.000 1077.000 2773.000 ;
      RECT 1147.000 2703.000 1181.000 2773.000 ;
      RECT 1251.000 2703.000 1285.000 2773.000 ;
      RECT 1355.000 2703.000 1389.000 2773.000 ;
      RECT 1459.000 2703.000 1493.000 2773.000 ;
      RECT 1563.000 2703.000 1597.000 2773.000 ;
      RECT 1667.000 2703.000 1701.000 2773.000 ;
      RECT 1771.000 2703.000 1805.000 2773.000 ;
      RECT 1875.000 2703.000 1909.000 2773.000 ;
      RECT 1979.000 2703.000 2013.000 2773.000 ;
      RECT 2083.000 2703.000 2117.000 2773.000 ;
      RECT 2187.000 2703.000 2541.000 2773.000 ;
      RECT 0.000 2773.000 2541.000 2843.000 ;
  END
END volans_chip

END LIBRARY
