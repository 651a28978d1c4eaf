# expect: line not understood
0,/- port bits$/s//- wire bits/
