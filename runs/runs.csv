stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
5_place,b92f500,0.845,0.000,-0.274,,,671114,"first placement, PIXELS 64, func slow corner, estimated wires, ideal clocks; 32,183 cells with 2,049 tie cells"
5_place,bdb265f,0.785,0.000,-0.280,,,658796,"tie cells shared eight to a net; 30,437 cells"
6_cts,a5f3aec,0.891,0.000,0.097,,,714404,"core trunk, two tree builder calls, SRAM lead 0.27 ns, lane delay cells; core insertion 2.49 ns, skew 0.34 ns; shift resets miss by 15.3 ns in the constraints; 31,984 cells"
