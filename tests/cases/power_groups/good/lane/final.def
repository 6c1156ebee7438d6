VERSION 5.8 ;
DESIGN lane ;
END DESIGN
