# Move the abstract's reg_ack pin from M5 to M4, where the GDS has no label for it
/^  PIN reg_ack$/,/^  END reg_ack$/s/LAYER M5 ;/LAYER M4 ;/
