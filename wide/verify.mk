# Verification of the wide-word derivative against release 1.4
