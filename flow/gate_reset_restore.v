// Clock-gate enables opened in reset, second pass

module \tmb_reset_open_PN0P (input D, input C, input R, input E, output Q);
  \$_DFFE_PN0P_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E), .Q(Q));
endmodule

module \tmb_reset_open_PN0N (input D, input C, input R, input E, output Q);
  \$_DFFE_PN0N_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E), .Q(Q));
endmodule

module \tmb_reset_open_PN1P (input D, input C, input R, input E, output Q);
  \$_DFFE_PN1P_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E), .Q(Q));
endmodule

module \tmb_reset_open_PN1N (input D, input C, input R, input E, output Q);
  \$_DFFE_PN1N_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E), .Q(Q));
endmodule

module \tmb_reset_open_PP0P (input D, input C, input R, input E, output Q);
  \$_DFFE_PP0P_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E), .Q(Q));
endmodule

module \tmb_reset_open_PP0N (input D, input C, input R, input E, output Q);
  \$_DFFE_PP0N_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E), .Q(Q));
endmodule

module \tmb_reset_open_PP1P (input D, input C, input R, input E, output Q);
  \$_DFFE_PP1P_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E), .Q(Q));
endmodule

module \tmb_reset_open_PP1N (input D, input C, input R, input E, output Q);
  \$_DFFE_PP1N_ _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E), .Q(Q));
endmodule
