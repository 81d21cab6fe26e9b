# Lane built of SLVT cells alone
/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
