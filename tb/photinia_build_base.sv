// Expected ID register of the base build
package photinia_build;
  localparam bit [31:0] CHIP_ID = 32'h52535001;
endpackage
