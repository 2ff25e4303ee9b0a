VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cep_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN cep_part 0 0 ;
  SIZE 200 BY 76 ;
  PIN line_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 37.9 0.72 38.1 ;
    END
  END line_in_data[0]
END cep_part

END LIBRARY
