# Block outline for the channel check
VERSION 5.8 ;
MACRO case_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
END case_block
END LIBRARY
