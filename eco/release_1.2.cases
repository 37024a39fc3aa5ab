# 1.1 cases whose expected outputs release 1.2 changes, and new cases; reasons in doc/verification.rst
config
unmapped_reset (new)
unmapped_writes (new)
