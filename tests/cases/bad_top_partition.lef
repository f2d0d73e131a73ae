VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sink_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 15 ;
END sink_pipe

END LIBRARY
