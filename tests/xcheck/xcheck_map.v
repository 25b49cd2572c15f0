// =============================================================================
// xcheck_map.v : generic flops onto the four-state models
// =============================================================================

module \$_DFF_P_ (input D, input C, output Q);
  xcheck_dff _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));
endmodule

module \$_DFF_PN0_ (input D, input C, input R, output Q);
  xcheck_dff_rn0 _TECHMAP_REPLACE_ (.C(C), .D(D), .RN(R), .Q(Q));
endmodule

module \$_DFF_PN1_ (input D, input C, input R, output Q);
  xcheck_dff_rn1 _TECHMAP_REPLACE_ (.C(C), .D(D), .RN(R), .Q(Q));
endmodule
