// Expected ID register of photinia-compact (build 1 in bits 7:4)
package photinia_build;
  localparam bit [31:0] CHIP_ID = 32'h52535011;
endpackage
