/^gate eco1_2 /s/g_array\[0\]\.last_set\[1\]/g_array[0].last_set[0]/
