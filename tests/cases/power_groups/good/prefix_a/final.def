VERSION 5.8 ;
DESIGN prefix_a ;
END DESIGN
