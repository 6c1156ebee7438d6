VERSION 5.8 ;
DESIGN prefix_b ;
END DESIGN
