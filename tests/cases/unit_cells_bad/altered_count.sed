# expect: cell lines add to
0,/^\( *\)1\( \+[0-9.]\+   [A-Z]\)/s//\12\2/
