VERSION 5.8 ;
MACRO arc_lane
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
END arc_lane
END LIBRARY
