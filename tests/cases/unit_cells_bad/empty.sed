# expect: empty report
d
