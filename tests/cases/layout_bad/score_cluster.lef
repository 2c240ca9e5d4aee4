VERSION 5.8 ;
MACRO score_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 93.744 BY 112.080 ;
END score_cluster
END LIBRARY
