# A technology LEF whose routing layer lacks its sheet resistance.
VERSION 5.7 ;

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.16 ;
END Metal1

END LIBRARY
