# srio_port scan shift mode

set lclk_period 10000
set fclk_period 10000
set rclk_period 10000

# Scan shift holds SE at 1 on the scan flops, which the common file applies.
set scan_enable_value 1

source [file join [file dirname [info script]] srio_port.common.sdc]
