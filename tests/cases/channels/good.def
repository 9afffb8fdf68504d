VERSION 5.8 ;
DESIGN channels ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_lane0 arc_lane + FIXED ( 10000 10000 ) N ;
    - u_lane1 arc_lane + FIXED ( 10000 70000 ) N ;
    - u_lane2 arc_lane + FIXED ( 10000 130000 ) N ;
    - u_lane3 arc_lane + FIXED ( 10000 190000 ) N ;
    - repeater_0 sg13g2_buf_4 + PLACED ( 40000 62000 ) N ;
    - west_flop sg13g2_sdfrbpq_1 + PLACED ( 2000 124000 ) N ;
END COMPONENTS
END DESIGN
