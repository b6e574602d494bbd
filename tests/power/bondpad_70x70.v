// the bond pad is metal only, and an input port keeps Verilator from driving the pin
module bondpad_70x70 (input pad);
endmodule
