# srio_port scan shift mode

set lclk_period 10000
set fclk_period 10000
set rclk_period 10000

# Scan shift holds every regional clock gate open and every memory idle.
set scan_enable_value 1

source [file join [file dirname [info script]] srio_port.common.sdc]
