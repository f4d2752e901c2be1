# A slice abstract whose M6 obstruction covers the reserved band, for the
# band check's failing case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tsu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 198.18 BY 173.88 ;
  OBS
    LAYER M5 ;
     RECT  1.08 1.08 197.1 172.8 ;
    LAYER M6 ;
     RECT  1.08 1.449 197.1 2.121 ;
     RECT  1.08 1.08 197.1 172.8 ;
  END
END tsu_slice
END LIBRARY
