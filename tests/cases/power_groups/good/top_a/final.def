VERSION 5.8 ;
DESIGN top_a ;
END DESIGN
