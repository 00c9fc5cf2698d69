VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - g1 AND2x2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - g2 AND2x2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - r1$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - r2$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - g3 INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
