# Lane packed beyond its planned density: the large decap cells become buffers
/^COMPONENTS/,/^END COMPONENTS/ s/ DECAPx10_ASAP7_75t_R / BUFx10_ASAP7_75t_R /
