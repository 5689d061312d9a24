s/^\(  SIZE [0-9.]* BY \)[0-9.]*/\1150/
/^  PIN cfg_ack$/,/^  END cfg_ack$/s/LAYER M5/LAYER M3/
/^  PIN prb_rx_valid$/,/^  END prb_rx_valid$/s/RECT .*/RECT  0 42.336 0.084 42.36 ;/
/^  PIN VSS$/,/^  END VSS$/d
/^  OBS$/a\
    LAYER LVTN ;\
     RECT  0 0 10 10 ;
