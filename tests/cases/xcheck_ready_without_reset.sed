# the command port's ready register loses its reset, so coreN_cmd_ready stays unknown in reset
/port_cmd_ready <= 1'b0;/d
