// Bond pad: metal only, no logic
module bondpad_70x70 (pad);
  input pad;
endmodule
