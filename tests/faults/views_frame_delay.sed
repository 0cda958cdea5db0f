# deliberate test bug: the frame inputs' setup budget grows from 3.5 ns to 3.6 ns
/frm_tdata/s/-max 3\.5 /-max 3.6 /
