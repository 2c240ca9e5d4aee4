VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO score_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 102.006 BY 123.120 ;
END score_cluster
END LIBRARY
