VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN padma_rrc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2800000 2800000 ) ;
TRACKS X 0 DO 5833 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 6666 STEP 420 LAYER Metal1 ;
COMPONENTS 3 ;
    - u_core.u_pkt_fifo_ram RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 1944560 1155230 ) E ;
    - u_core.u_bank_0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 453200 1525000 ) N ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 984000 140000 ) N ;
END COMPONENTS
END DESIGN
