VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rob_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 78 BY 78 ;
END rob_port

END LIBRARY
