figure,change,cause
