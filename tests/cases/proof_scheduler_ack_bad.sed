# rtl/qos_scheduler.sv: acknowledge requests taken whatever CTRL.ack_enable holds
s/= (accept && cfg_ack_enable) ||/= accept ||/
