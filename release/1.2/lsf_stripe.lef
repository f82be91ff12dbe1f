VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lsf_stripe
  FOREIGN lsf_stripe 0 0 ;
  CLASS BLOCK ;
  SIZE 142.398 BY 198.72 ;
  PIN bist_cmd_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.184 0.084 83.208 ;
    END
  END bist_cmd_addr[0]
  PIN bist_cmd_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.856 0.084 83.88 ;
    END
  END bist_cmd_addr[1]
  PIN bist_cmd_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.528 0.084 84.552 ;
    END
  END bist_cmd_addr[2]
  PIN bist_cmd_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.2 0.084 85.224 ;
    END
  END bist_cmd_addr[3]
  PIN bist_cmd_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.872 0.084 85.896 ;
    END
  END bist_cmd_addr[4]
  PIN bist_cmd_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.544 0.084 86.568 ;
    END
  END bist_cmd_addr[5]
  PIN bist_cmd_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.56 0.084 88.584 ;
    END
  END bist_cmd_addr[6]
  PIN bist_cmd_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.232 0.084 89.256 ;
    END
  END bist_cmd_addr[7]
  PIN bist_cmd_bg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.168 0.084 81.192 ;
    END
  END bist_cmd_bg[0]
  PIN bist_cmd_bg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.84 0.084 81.864 ;
    END
  END bist_cmd_bg[1]
  PIN bist_cmd_bg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.512 0.084 82.536 ;
    END
  END bist_cmd_bg[2]
  PIN bist_cmd_clear
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.48 0.084 78.504 ;
    END
  END bist_cmd_clear
  PIN bist_cmd_inv
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.496 0.084 80.52 ;
    END
  END bist_cmd_inv
  PIN bist_cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.576 0.084 90.6 ;
    END
  END bist_cmd_valid
  PIN bist_cmd_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.904 0.084 89.928 ;
    END
  END bist_cmd_write
  PIN bist_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.248 0.084 91.272 ;
    END
  END bist_en
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.104 0.084 73.128 ;
    END
  END bist_fail[0]
  PIN bist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.776 0.084 73.8 ;
    END
  END bist_fail[1]
  PIN bist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.448 0.084 74.472 ;
    END
  END bist_fail[2]
  PIN bist_fail[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.12 0.084 75.144 ;
    END
  END bist_fail[3]
  PIN bist_fail[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.792 0.084 75.816 ;
    END
  END bist_fail[4]
  PIN bist_fail[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.464 0.084 76.488 ;
    END
  END bist_fail[5]
  PIN bist_fail[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.136 0.084 77.16 ;
    END
  END bist_fail[6]
  PIN bist_fail[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.808 0.084 77.832 ;
    END
  END bist_fail[7]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.92 0.084 91.944 ;
    END
  END clk
  PIN fo_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.272 0.084 52.296 ;
    END
  END fo_data[0]
  PIN fo_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.336 0.084 60.36 ;
    END
  END fo_data[10]
  PIN fo_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.008 0.084 61.032 ;
    END
  END fo_data[11]
  PIN fo_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.68 0.084 61.704 ;
    END
  END fo_data[12]
  PIN fo_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.352 0.084 62.376 ;
    END
  END fo_data[13]
  PIN fo_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.944 0.084 52.968 ;
    END
  END fo_data[1]
  PIN fo_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.616 0.084 53.64 ;
    END
  END fo_data[2]
  PIN fo_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.288 0.084 54.312 ;
    END
  END fo_data[3]
  PIN fo_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.304 0.084 56.328 ;
    END
  END fo_data[4]
  PIN fo_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.976 0.084 57 ;
    END
  END fo_data[5]
  PIN fo_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.648 0.084 57.672 ;
    END
  END fo_data[6]
  PIN fo_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.32 0.084 58.344 ;
    END
  END fo_data[7]
  PIN fo_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.992 0.084 59.016 ;
    END
  END fo_data[8]
  PIN fo_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.664 0.084 59.688 ;
    END
  END fo_data[9]
  PIN fo_hold
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.6 0.084 51.624 ;
    END
  END fo_hold
  PIN fo_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.368 0.084 64.392 ;
    END
  END fo_valid
  PIN lv_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.592 0.084 92.616 ;
    END
  END lv_data[0]
  PIN lv_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.656 0.084 100.68 ;
    END
  END lv_data[10]
  PIN lv_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.328 0.084 101.352 ;
    END
  END lv_data[11]
  PIN lv_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102 0.084 102.024 ;
    END
  END lv_data[12]
  PIN lv_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.016 0.084 104.04 ;
    END
  END lv_data[13]
  PIN lv_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.688 0.084 104.712 ;
    END
  END lv_data[14]
  PIN lv_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.36 0.084 105.384 ;
    END
  END lv_data[15]
  PIN lv_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.032 0.084 106.056 ;
    END
  END lv_data[16]
  PIN lv_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.704 0.084 106.728 ;
    END
  END lv_data[17]
  PIN lv_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.376 0.084 107.4 ;
    END
  END lv_data[18]
  PIN lv_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.048 0.084 108.072 ;
    END
  END lv_data[19]
  PIN lv_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.264 0.084 93.288 ;
    END
  END lv_data[1]
  PIN lv_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.72 0.084 108.744 ;
    END
  END lv_data[20]
  PIN lv_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.392 0.084 109.416 ;
    END
  END lv_data[21]
  PIN lv_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.064 0.084 110.088 ;
    END
  END lv_data[22]
  PIN lv_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.08 0.084 112.104 ;
    END
  END lv_data[23]
  PIN lv_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.752 0.084 112.776 ;
    END
  END lv_data[24]
  PIN lv_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 113.424 0.084 113.448 ;
    END
  END lv_data[25]
  PIN lv_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.096 0.084 114.12 ;
    END
  END lv_data[26]
  PIN lv_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.768 0.084 114.792 ;
    END
  END lv_data[27]
  PIN lv_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.44 0.084 115.464 ;
    END
  END lv_data[28]
  PIN lv_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.112 0.084 116.136 ;
    END
  END lv_data[29]
  PIN lv_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.936 0.084 93.96 ;
    END
  END lv_data[2]
  PIN lv_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.784 0.084 116.808 ;
    END
  END lv_data[30]
  PIN lv_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.456 0.084 117.48 ;
    END
  END lv_data[31]
  PIN lv_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.128 0.084 118.152 ;
    END
  END lv_data[32]
  PIN lv_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.144 0.084 120.168 ;
    END
  END lv_data[33]
  PIN lv_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.816 0.084 120.84 ;
    END
  END lv_data[34]
  PIN lv_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.488 0.084 121.512 ;
    END
  END lv_data[35]
  PIN lv_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.16 0.084 122.184 ;
    END
  END lv_data[36]
  PIN lv_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.832 0.084 122.856 ;
    END
  END lv_data[37]
  PIN lv_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 123.504 0.084 123.528 ;
    END
  END lv_data[38]
  PIN lv_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.176 0.084 124.2 ;
    END
  END lv_data[39]
  PIN lv_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.608 0.084 94.632 ;
    END
  END lv_data[3]
  PIN lv_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.848 0.084 124.872 ;
    END
  END lv_data[40]
  PIN lv_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 125.52 0.084 125.544 ;
    END
  END lv_data[41]
  PIN lv_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.192 0.084 126.216 ;
    END
  END lv_data[42]
  PIN lv_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.208 0.084 128.232 ;
    END
  END lv_data[43]
  PIN lv_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 128.88 0.084 128.904 ;
    END
  END lv_data[44]
  PIN lv_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.552 0.084 129.576 ;
    END
  END lv_data[45]
  PIN lv_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.224 0.084 130.248 ;
    END
  END lv_data[46]
  PIN lv_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 130.896 0.084 130.92 ;
    END
  END lv_data[47]
  PIN lv_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 131.568 0.084 131.592 ;
    END
  END lv_data[48]
  PIN lv_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.24 0.084 132.264 ;
    END
  END lv_data[49]
  PIN lv_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.624 0.084 96.648 ;
    END
  END lv_data[4]
  PIN lv_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 132.912 0.084 132.936 ;
    END
  END lv_data[50]
  PIN lv_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 133.584 0.084 133.608 ;
    END
  END lv_data[51]
  PIN lv_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.256 0.084 134.28 ;
    END
  END lv_data[52]
  PIN lv_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.272 0.084 136.296 ;
    END
  END lv_data[53]
  PIN lv_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 136.944 0.084 136.968 ;
    END
  END lv_data[54]
  PIN lv_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.616 0.084 137.64 ;
    END
  END lv_data[55]
  PIN lv_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.288 0.084 138.312 ;
    END
  END lv_data[56]
  PIN lv_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 138.96 0.084 138.984 ;
    END
  END lv_data[57]
  PIN lv_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 139.632 0.084 139.656 ;
    END
  END lv_data[58]
  PIN lv_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.304 0.084 140.328 ;
    END
  END lv_data[59]
  PIN lv_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.296 0.084 97.32 ;
    END
  END lv_data[5]
  PIN lv_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 140.976 0.084 141 ;
    END
  END lv_data[60]
  PIN lv_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 141.648 0.084 141.672 ;
    END
  END lv_data[61]
  PIN lv_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.32 0.084 142.344 ;
    END
  END lv_data[62]
  PIN lv_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 144.336 0.084 144.36 ;
    END
  END lv_data[63]
  PIN lv_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.968 0.084 97.992 ;
    END
  END lv_data[6]
  PIN lv_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.64 0.084 98.664 ;
    END
  END lv_data[7]
  PIN lv_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.312 0.084 99.336 ;
    END
  END lv_data[8]
  PIN lv_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.984 0.084 100.008 ;
    END
  END lv_data[9]
  PIN lv_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.008 0.084 145.032 ;
    END
  END lv_valid
  PIN px_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.056 0.084 67.08 ;
    END
  END px_frame
  PIN px_line
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.384 0.084 66.408 ;
    END
  END px_line
  PIN px_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.04 0.084 65.064 ;
    END
  END px_ready
  PIN px_swap
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.712 0.084 65.736 ;
    END
  END px_swap
  PIN px_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.728 0.084 67.752 ;
    END
  END px_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 147.024 0.084 147.048 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.4 0.084 68.424 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 143.664 0.084 143.688 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.696 0.084 63.72 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.632 0.084 55.656 ;
    END
  END scan_in[11]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 135.6 0.084 135.624 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 127.536 0.084 127.56 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 119.472 0.084 119.496 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.408 0.084 111.432 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.344 0.084 103.368 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.952 0.084 95.976 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.888 0.084 87.912 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.824 0.084 79.848 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.76 0.084 71.784 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 142.992 0.084 143.016 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.024 0.084 63.048 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.96 0.084 54.984 ;
    END
  END scan_out[11]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 134.928 0.084 134.952 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 126.864 0.084 126.888 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.8 0.084 118.824 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.736 0.084 110.76 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.672 0.084 102.696 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.28 0.084 95.304 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.216 0.084 87.24 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.152 0.084 79.176 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.088 0.084 71.112 ;
    END
  END scan_out[9]
  PIN stat_err[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.072 0.084 69.096 ;
    END
  END stat_err[0]
  PIN stat_err[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.744 0.084 69.768 ;
    END
  END stat_err[1]
  PIN stat_err[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.416 0.084 70.44 ;
    END
  END stat_err[2]
  PIN stat_err[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.432 0.084 72.456 ;
    END
  END stat_err[3]
  PIN stripe_id[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 145.68 0.084 145.704 ;
    END
  END stripe_id[0]
  PIN stripe_id[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.352 0.084 146.376 ;
    END
  END stripe_id[1]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 195.849 141.318 196.137 ;
        RECT  1.08 190.449 141.318 190.737 ;
        RECT  1.08 185.049 141.318 185.337 ;
        RECT  1.08 179.649 141.318 179.937 ;
        RECT  1.08 174.249 141.318 174.537 ;
        RECT  1.08 168.849 141.318 169.137 ;
        RECT  1.08 163.449 141.318 163.737 ;
        RECT  1.08 158.049 141.318 158.337 ;
        RECT  1.08 152.649 141.318 152.937 ;
        RECT  1.08 147.249 141.318 147.537 ;
        RECT  1.08 141.849 141.318 142.137 ;
        RECT  1.08 136.449 141.318 136.737 ;
        RECT  1.08 131.049 141.318 131.337 ;
        RECT  1.08 125.649 141.318 125.937 ;
        RECT  1.08 120.249 141.318 120.537 ;
        RECT  1.08 114.849 141.318 115.137 ;
        RECT  1.08 109.449 141.318 109.737 ;
        RECT  1.08 104.049 141.318 104.337 ;
        RECT  1.08 98.649 141.318 98.937 ;
        RECT  1.08 93.249 141.318 93.537 ;
        RECT  1.08 87.849 141.318 88.137 ;
        RECT  1.08 82.449 141.318 82.737 ;
        RECT  1.08 77.049 141.318 77.337 ;
        RECT  1.08 71.649 141.318 71.937 ;
        RECT  1.08 66.249 141.318 66.537 ;
        RECT  1.08 60.849 141.318 61.137 ;
        RECT  1.08 55.449 141.318 55.737 ;
        RECT  1.08 50.049 141.318 50.337 ;
        RECT  1.08 44.649 141.318 44.937 ;
        RECT  1.08 39.249 141.318 39.537 ;
        RECT  1.08 33.849 141.318 34.137 ;
        RECT  1.08 28.449 141.318 28.737 ;
        RECT  1.08 23.049 141.318 23.337 ;
        RECT  1.08 17.649 141.318 17.937 ;
        RECT  1.08 12.249 141.318 12.537 ;
        RECT  1.08 6.849 141.318 7.137 ;
        RECT  1.08 1.449 141.318 1.737 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 196.233 141.318 196.521 ;
        RECT  1.08 190.833 141.318 191.121 ;
        RECT  1.08 185.433 141.318 185.721 ;
        RECT  1.08 180.033 141.318 180.321 ;
        RECT  1.08 174.633 141.318 174.921 ;
        RECT  1.08 169.233 141.318 169.521 ;
        RECT  1.08 163.833 141.318 164.121 ;
        RECT  1.08 158.433 141.318 158.721 ;
        RECT  1.08 153.033 141.318 153.321 ;
        RECT  1.08 147.633 141.318 147.921 ;
        RECT  1.08 142.233 141.318 142.521 ;
        RECT  1.08 136.833 141.318 137.121 ;
        RECT  1.08 131.433 141.318 131.721 ;
        RECT  1.08 126.033 141.318 126.321 ;
        RECT  1.08 120.633 141.318 120.921 ;
        RECT  1.08 115.233 141.318 115.521 ;
        RECT  1.08 109.833 141.318 110.121 ;
        RECT  1.08 104.433 141.318 104.721 ;
        RECT  1.08 99.033 141.318 99.321 ;
        RECT  1.08 93.633 141.318 93.921 ;
        RECT  1.08 88.233 141.318 88.521 ;
        RECT  1.08 82.833 141.318 83.121 ;
        RECT  1.08 77.433 141.318 77.721 ;
        RECT  1.08 72.033 141.318 72.321 ;
        RECT  1.08 66.633 141.318 66.921 ;
        RECT  1.08 61.233 141.318 61.521 ;
        RECT  1.08 55.833 141.318 56.121 ;
        RECT  1.08 50.433 141.318 50.721 ;
        RECT  1.08 45.033 141.318 45.321 ;
        RECT  1.08 39.633 141.318 39.921 ;
        RECT  1.08 34.233 141.318 34.521 ;
        RECT  1.08 28.833 141.318 29.121 ;
        RECT  1.08 23.433 141.318 23.721 ;
        RECT  1.08 18.033 141.318 18.321 ;
        RECT  1.08 12.633 141.318 12.921 ;
        RECT  1.08 7.233 141.318 7.521 ;
        RECT  1.08 1.833 141.318 2.121 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0.481 141.318 198.113 ;
    LAYER LVTP ;
     RECT  0 0.481 141.318 198.113 ;
    LAYER RVTN ;
     RECT  0 0.481 141.318 198.113 ;
    LAYER RVTP ;
     RECT  0 0.481 141.318 198.113 ;
    LAYER SLVTN ;
     RECT  0 0.481 141.318 198.113 ;
    LAYER SLVTP ;
     RECT  0 0.481 141.318 198.113 ;
    LAYER M1 ;
     RECT  0 0.481 141.318 198.113 ;
    LAYER M2 ;
     RECT  0 0.481 141.318 198.113 ;
    LAYER M3 ;
     RECT  0 0.481 141.318 198.113 ;
    LAYER M4 ;
     RECT  0 0.481 141.318 198.113 ;
    LAYER M5 ;
     RECT  0 0.481 141.318 198.113 ;
    LAYER M6 ;
     RECT  0 0.481 141.318 198.113 ;
  END
END lsf_stripe
END LIBRARY
