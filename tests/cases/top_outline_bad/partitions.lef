# Outlines of a group and a packer, without pins, for the top outline check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO enping_group
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 351.162 BY 97.47 ;
END enping_group

MACRO enping_packer
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 351.162 BY 36.45 ;
END enping_packer

END LIBRARY
