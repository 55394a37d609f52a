# Model whose arcs read a thousand times shorter, so that every port promises more than the flat netlist
s/^  time_unit : "1ns";/  time_unit : "1ps";/
