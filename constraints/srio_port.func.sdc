# srio_port functional mode

set lclk_period 800
set fclk_period 1000
set rclk_period 5000

# Scan shift is off in functional use, so every clock gate follows its enable.
set scan_enable_value 0

source [file join [file dirname [info script]] srio_port.common.sdc]
