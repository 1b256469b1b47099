# release 2.1: the settings of the 1.3 GHz grade, and what differs from them
source flow/settings_1300.tcl
