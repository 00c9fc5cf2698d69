# Synthetic routed layout for check_spares: two spare groups, five logic cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1400 BY 1 STEP 54 0 ;
TRACKS X 12 DO 2963 STEP 27 LAYER M1 ;
GCELLGRID X 0 DO 20 STEP 4320 ;
VIAS 1 ;
    - VIA12_case + RECT M1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 33 ;
    - u_memory MEM + FIXED ( 30000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2000 1080 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_inv_a INVx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_and_b AND2x2_ASAP7_75t_R + PLACED ( 25000 20250 ) FS ;
    - u_ff_c DFFHQNx1_ASAP7_75t_R + PLACED ( 55000 5130 ) FS ;
    - u_buf_d BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 70000 25110 ) N ;
    - u_inv_e INVx2_ASAP7_75t_R + PLACED ( 45000 2160 ) N ;
    - spare_0_0_inv INVx2_ASAP7_75t_R + PLACED ( 10000 5130 ) FS ;
    - spare_0_0_buf BUFx4_ASAP7_75t_R + PLACED ( 10216 5130 ) FS ;
    - spare_0_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 10594 5130 ) FS ;
    - spare_0_0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 10918 5130 ) FS ;
    - spare_0_0_and2 AND2x2_ASAP7_75t_R + PLACED ( 11242 5130 ) FS ;
    - spare_0_0_or2 OR2x2_ASAP7_75t_R + PLACED ( 11566 5130 ) FS ;
    - spare_0_0_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 10000 5400 ) N ;
    - spare_0_0_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 10648 5400 ) N ;
    - spare_0_0_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 11188 5400 ) N ;
    - spare_0_0_dff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 5670 ) FS ;
    - spare_0_0_dff1 DFFHQNx1_ASAP7_75t_R + PLACED ( 11080 5670 ) FS ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 11728 5400 ) N ;
    - spare_0_1_inv INVx2_ASAP7_75t_R + PLACED ( 60000 5130 ) FS ;
    - spare_0_1_buf BUFx4_ASAP7_75t_R + PLACED ( 60216 5130 ) FS ;
    - spare_0_1_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 60594 5130 ) FS ;
    - spare_0_1_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 60918 5130 ) FS ;
    - spare_0_1_and2 AND2x2_ASAP7_75t_R + PLACED ( 61242 5130 ) FS ;
    - spare_0_1_or2 OR2x2_ASAP7_75t_R + PLACED ( 61566 5130 ) FS ;
    - spare_0_1_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 60000 5400 ) N ;
    - spare_0_1_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 60648 5400 ) N ;
    - spare_0_1_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 61188 5400 ) N ;
    - spare_0_1_dff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 5670 ) FS ;
    - spare_0_1_dff1 DFFHQNx1_ASAP7_75t_R + PLACED ( 61080 5670 ) FS ;
    - spare_0_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 61728 5400 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -120 ) ( 12 120 )
        + FIXED ( 40000 120 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -120 ) ( 12 120 )
        + FIXED ( 5000 120 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 76680 1080 ) ;
END SPECIALNETS
NETS 8 ;
    - a ( PIN a ) ( u_inv_a A ) + USE SIGNAL
      + ROUTED M2 ( 5000 120 ) ( 5000 2200 ) VIA12_case
      NEW M3 ( 5000 2200 ) ( 5100 2200 ) ;
    - clk ( PIN clk ) ( u_ff_c CLK ) ( u_memory clk ) + USE CLOCK ;
    - n_a ( u_inv_a Y ) ( u_and_b A ) ( u_and_b B ) + USE SIGNAL ;
    - n_b ( u_and_b Y ) ( u_ff_c D ) ( u_buf_d A ) + USE SIGNAL ;
    - n_low ( u_tie L ) ( u_inv_e A ) + USE SIGNAL ;
    - spare_0_0_tie_low ( spare_0_0_inv A ) ( spare_0_0_buf A ) ( spare_0_0_nand2 A ) ( spare_0_0_nand2 B )
      ( spare_0_0_nor2 A ) ( spare_0_0_nor2 B ) ( spare_0_0_and2 A ) ( spare_0_0_and2 B ) ( spare_0_0_or2 A )
      ( spare_0_0_or2 B ) ( spare_0_0_xor2 A ) ( spare_0_0_xor2 B ) ( spare_0_0_aoi22 A1 ) ( spare_0_0_aoi22 A2 )
      ( spare_0_0_aoi22 B1 ) ( spare_0_0_aoi22 B2 ) ( spare_0_0_oai22 A1 ) ( spare_0_0_oai22 A2 )
      ( spare_0_0_oai22 B1 ) ( spare_0_0_oai22 B2 ) ( spare_0_0_dff0 CLK ) ( spare_0_0_dff0 D )
      ( spare_0_0_dff1 CLK ) ( spare_0_0_dff1 D ) ( spare_0_0_tie L ) + USE SIGNAL
      + ROUTED M2 ( 11800 5500 ) ( 11800 5200 )
      NEW M2 ( 10100 5200 ) ( 11800 5200 ) ;
    - spare_0_1_tie_low ( spare_0_1_inv A ) ( spare_0_1_buf A ) ( spare_0_1_nand2 A ) ( spare_0_1_nand2 B )
      ( spare_0_1_nor2 A ) ( spare_0_1_nor2 B ) ( spare_0_1_and2 A ) ( spare_0_1_and2 B ) ( spare_0_1_or2 A )
      ( spare_0_1_or2 B ) ( spare_0_1_xor2 A ) ( spare_0_1_xor2 B ) ( spare_0_1_aoi22 A1 ) ( spare_0_1_aoi22 A2 )
      ( spare_0_1_aoi22 B1 ) ( spare_0_1_aoi22 B2 ) ( spare_0_1_oai22 A1 ) ( spare_0_1_oai22 A2 )
      ( spare_0_1_oai22 B1 ) ( spare_0_1_oai22 B2 ) ( spare_0_1_dff0 CLK ) ( spare_0_1_dff0 D )
      ( spare_0_1_dff1 CLK ) ( spare_0_1_dff1 D ) ( spare_0_1_tie L ) + USE SIGNAL ;
    - n_e ( u_inv_e Y ) + USE SIGNAL ;
END NETS
END DESIGN
