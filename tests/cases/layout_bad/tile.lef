VERSION 5.8 ;
MACRO tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50.004 BY 50.004 ;
END tile
END LIBRARY
