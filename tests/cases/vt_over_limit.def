VERSION 5.8 ;
DESIGN vt_over_limit ;
COMPONENTS 5 ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - slow_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - slow_1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
