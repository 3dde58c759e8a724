// Clock-gate enables opened in reset, first pass

module \$_DFFE_PN0P_ (input D, input C, input R, input E, output Q);
  \tmb_reset_open_PN0P _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E | ~R), .Q(Q));
endmodule

module \$_DFFE_PN0N_ (input D, input C, input R, input E, output Q);
  \tmb_reset_open_PN0N _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E & R), .Q(Q));
endmodule

module \$_DFFE_PN1P_ (input D, input C, input R, input E, output Q);
  \tmb_reset_open_PN1P _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E | ~R), .Q(Q));
endmodule

module \$_DFFE_PN1N_ (input D, input C, input R, input E, output Q);
  \tmb_reset_open_PN1N _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E & R), .Q(Q));
endmodule

module \$_DFFE_PP0P_ (input D, input C, input R, input E, output Q);
  \tmb_reset_open_PP0P _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E | R), .Q(Q));
endmodule

module \$_DFFE_PP0N_ (input D, input C, input R, input E, output Q);
  \tmb_reset_open_PP0N _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E & ~R), .Q(Q));
endmodule

module \$_DFFE_PP1P_ (input D, input C, input R, input E, output Q);
  \tmb_reset_open_PP1P _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E | R), .Q(Q));
endmodule

module \$_DFFE_PP1N_ (input D, input C, input R, input E, output Q);
  \tmb_reset_open_PP1N _TECHMAP_REPLACE_ (.D(D), .C(C), .R(R), .E(E & ~R), .Q(Q));
endmodule
