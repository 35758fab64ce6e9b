package adu_sensor_drive_pkg;

  bit       alarm_level;
  bit [9:0] temperature;

endpackage
