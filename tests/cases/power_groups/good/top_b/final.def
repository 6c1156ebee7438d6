VERSION 5.8 ;
DESIGN top_b ;
END DESIGN
