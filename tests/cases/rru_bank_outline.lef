# Outline and a few pins of the bank, for the top-level cases in this folder
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO rru_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 101.0 BY 101.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN lkup_valid
    DIRECTION INPUT ;
  END lkup_valid
  PIN chain_in_valid
    DIRECTION INPUT ;
  END chain_in_valid
  PIN chain_out_valid
    DIRECTION OUTPUT ;
  END chain_out_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
END rru_bank
END LIBRARY
